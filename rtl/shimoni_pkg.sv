// Common widths and the per-beat tag
package shimoni_pkg;

  localparam int BinBits = 10;

  typedef struct packed {
    logic                first;
    logic                last;
    logic                good;
    logic                capture;
    logic                enable;
    logic [BinBits-1:0]  bin;
  } beat_tag_t;

endpackage
