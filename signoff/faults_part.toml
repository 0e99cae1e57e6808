# MEMORY BIST
[[fault]]
patch = "tests/faults/collar_compare_bit5.patch"
fails = "bench"

# The all-macro fault run breaks bit 0.
[[fault]]
patch = "tests/faults/collar_compare_bit0.patch"
fails = "bench"

# SCAN
# The flush reads the placed database, so the build rewires a chain there.
[[fault]]
name = "scan_chain_skip"
build = "openroad -no_init -exit tests/faults/scan_skip.tcl"
command = "LEVEL=bfr_part THREADS=4 check/scan_flush.sh"
says = "scan_flush: FAIL scan3,"
needs = ["build/bfr_part/place.odb"]
