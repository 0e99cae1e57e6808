# The crossing fault needs no layout. Its build synthesises the patched top and writes the linked netlist where
# files.odb points in the copy, so the clean copy is judged on its own final database.
[vars]
netlist_build = "build/bfr_top"

# CLOCK-DOMAIN CROSSINGS
[[fault]]
patch = "tests/faults/request_sync_one_stage.patch"
build = "THREADS=4 tests/faults/netlist_db.sh $netlist_build"
fails = "crossings:synchroniser/port_request*"

# COPY LANES
[[fault]]
patch = "tests/faults/lane_stall_late.patch"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/faults/lane_skid_short.patch"
fails = "bench:run/test=stalls"

# MEMORY BIST
# The idempotent coupling fault of the mask run is found only by a downward element 3.
[[fault]]
patch = "tests/faults/march_element3_up.patch"
fails = "bench"
