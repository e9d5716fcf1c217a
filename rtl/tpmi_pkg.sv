// Faience-TPMI package

package tpmi_pkg;

  // sizing
  localparam int N_ENG = 2;
  localparam int N_USERS = 16;
  localparam int N_GROUPS = 16;
  localparam int N_CAND = 62;

  // data widths
  localparam int RE_W = 16;
  localparam int G_W = 27;
  localparam int A_W = 31;
  localparam int NOISE_W = 24;
  localparam int SCORE_W = 15;
  localparam int SUM_W = 19;

  // context that travels with each group through gram, proj, eng and score
  typedef struct packed {
    logic [NOISE_W-1:0] noise;
    logic [2:0] carrier;
    logic [1:0] coherence;
    logic bank;
    logic last;
    logic [3:0] group;
    logic [3:0] user;
  } ctx_t;

  localparam int CTX_W = $bits(ctx_t);

endpackage
