// Shared sizes, field positions and codes of the forwarding engine.
package bfr_pkg;

  // SIZING
  localparam int NUM_SLOTS        = 7;   // in-flight segments per partition, 4 to 7
  localparam int INPUT_ENTRIES    = 3;   // partition input queue, covers the credit round trip
  localparam int DESC_ENTRIES     = 16;  // descriptor queue, a power of two
  localparam int PART_SCAN_CHAINS = 14;  // K, per partition: 5,192 flops, at most 371 a chain
  localparam int TOP_SCAN_CHAINS  = 96;  // N, the top's own 40 chains (about 14,260 flops) and the partitions' 56

  // DESCRIPTOR
  localparam int DESC_BITS = 64;
  localparam int BSL_256   = 3;          // bit string length code of a 256-bit string

  typedef struct packed {
    logic [15:0] spv;
    logic [19:0] ptr;
    logic [8:0]  bsa;
    logic [7:0]  ttl;
    logic [3:0]  bsl;
    logic [6:0]  reserved;
  } descriptor_t;

  // SEGMENT AND COPIES
  localparam int SEG_BITS  = 280;
  localparam int COPY_BITS = 288;
  localparam int LANE_BITS = 320;

  typedef struct packed {
    logic [255:0] bits;
    logic [19:0]  ptr;
    logic [3:0]   set;
  } segment_t;

  typedef struct packed {
    logic [255:0] bits;
    logic [19:0]  ptr;
    logic [3:0]   set;
    logic [5:0]   nbr;
    logic         last;
    logic         null_copy;
  } copy_t;

  typedef struct packed {
    logic [19:0] label;
    logic [11:0] port;
  } adjacency_t;

  // MAP ENTRY FIELD (four per 28-bit entry, field j in bits 7j+6:7j)
  typedef struct packed {
    logic       valid;
    logic [5:0] nbr;
  } map_field_t;

endpackage
