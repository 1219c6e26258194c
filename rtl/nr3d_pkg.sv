// Shared types and register offsets of the noise reduction stage.
package nr3d_pkg;

  // ACTIVE PARAMETER SET
  typedef struct packed {
    logic             temporal_en;
    logic [11:0]      width;
    logic [11:0]      height;
    logic [8:0]       lo;
    logic [2:0]       shift;
    logic [8:0][3:0]  ws;          // spatial weight per radius class 0..8
    logic [10:0]      core;
    logic [7:0]       gain;        // 4.4 fixed point
    logic [11:0]      t1;
    logic [11:0]      t2;
    logic [11:0]      t3;
    logic [3:0][3:0]  k;           // k[0] below t1 .. k[3] at or above t3
  } params_t;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h04;
  localparam logic [7:0] REG_RANGE      = 8'h08;
  localparam logic [7:0] REG_SPATIAL0   = 8'h0C;
  localparam logic [7:0] REG_SPATIAL1   = 8'h10;
  localparam logic [7:0] REG_SHARPEN    = 8'h14;
  localparam logic [7:0] REG_MOTION0    = 8'h18;
  localparam logic [7:0] REG_MOTION1    = 8'h1C;
  localparam logic [7:0] REG_COMMIT     = 8'h20;
  localparam logic [7:0] REG_STATUS     = 8'h24;

endpackage
