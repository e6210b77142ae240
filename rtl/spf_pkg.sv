// Types and sizes shared by the spf units.
package spf_pkg;

  localparam int ROW_BITS = 12;          // global row and block-row counters, wrapping

  // Stream input groups
  localparam int GROUP_CUR  = 0;
  localparam int GROUP_REF  = 1;
  localparam int GROUP_PREV = 2;

  typedef struct packed {
    logic       start;                   // first frame after rst_n or height change
    logic       track_en;
    logic       blend_en;
    logic [8:0] rows;                    // H, multiple of 16, 16..384
  } frame_t;

endpackage
