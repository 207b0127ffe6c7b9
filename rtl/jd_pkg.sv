// Shared widths, phase codes and memory indices
package jd_pkg;

  // stream widths
  localparam int SMP_WIDTH = 192;
  localparam int EST_WIDTH = 64;
  localparam int SYM_WIDTH = 32;

  // memories
  localparam int WORD_WIDTH = 32;
  localparam int RAM_ADDR_WIDTH = 9;
  localparam int SYM_ADDR_WIDTH = 8;

  localparam int RAM_RES = 0;
  localparam int RAM_CHAN0 = 1;
  localparam int RAM_CHAN1 = 2;
  localparam int RAM_CHAN2 = 3;
  localparam int RAM_CHAN3 = 4;
  localparam int RAM_COV = 5;
  localparam int RAM_CORR = 6;
  localparam int RAM_FACT = 7;
  localparam int RAM_MF = 8;
  localparam int RAM_SYM = 9;
  localparam int RAMS = 10;

  // units that drive memory request bundles
  localparam int SRC_COV = 0;
  localparam int SRC_WHITEN = 1;
  localparam int SRC_SYSMAT = 2;
  localparam int SRC_BCHOL = 3;
  localparam int SRC_OUT = 4;
  localparam int SOURCES = 5;

  typedef struct packed {
    logic                      en;
    logic                      we;
    logic [RAM_ADDR_WIDTH-1:0] addr;
    logic [WORD_WIDTH-1:0]     wdata;
  } ram_req_t;

  // STATUS.PHASE codes
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_RESLOAD = 4'd1;
  localparam logic [3:0] PHASE_COV = 4'd2;
  localparam logic [3:0] PHASE_CHAN = 4'd3;
  localparam logic [3:0] PHASE_CORR = 4'd4;
  localparam logic [3:0] PHASE_BFACT = 4'd5;
  localparam logic [3:0] PHASE_MF = 4'd6;
  localparam logic [3:0] PHASE_SUBST = 4'd7;

  // users and codes
  localparam int MAX_USERS = 16;
  localparam int CODE_BITS = 32;

endpackage
