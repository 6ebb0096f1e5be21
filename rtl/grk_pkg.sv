// ----------------------------------------------------------------------------
// grk_pkg.sv
// Block-wide sizes and the MBIST bus type
// ----------------------------------------------------------------------------

package grk_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES    = 2;
  localparam int FINGERS  = 28;
  localparam int PATHS    = 6;
  localparam int OFFSETS  = 17;
  localparam int CARRIERS = 2;
  localparam int MACROS   = 14;

  // ==========================================================================
  // Macro indices in the MBIST status
  // ==========================================================================

  localparam int MACRO_I0 = 0;
  localparam int MACRO_P0 = 4;
  localparam int MACRO_V0 = 6;
  localparam int MACRO_C0 = 8;
  localparam int MACRO_W0 = 12;

  // ==========================================================================
  // MBIST broadcast bus
  // ==========================================================================

  typedef struct packed {
    logic       active;
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic       port_b;
    logic [7:0] addr;
    logic       data;
    logic       clear;
  } mbist_bus_t;

endpackage
