package imr_pkg;

  // sizing
  parameter int LANES = 4;

  // samples and candidates
  parameter int SAMPLE_BITS = 10;
  parameter int NUM_CANDS = 22;
  parameter int MODE_BITS = 7;
  parameter int COST_BITS = 21;
  parameter int CAND_BITS = 5;
  parameter int ROUNDS = (NUM_CANDS + LANES - 1) / LANES;

  // reference array: Wt + Ht + 1 samples a side at 32x32
  parameter int REF_SIDE = 73;
  parameter int REF_SAMPLES = 2 * REF_SIDE;

  // geometry
  parameter int CTU_SIZE = 128;
  parameter int X4_BITS = 11;
  parameter int Y4_BITS = 11;
  parameter int CTU_Y4_BITS = 5;

  // memories
  parameter int LB_BANKS = 15;
  parameter int LB_BANKS_PER_ROW = 5;
  parameter int LB_WORD_SAMPLES = 6;
  parameter int STORE_BANKS = 6;
  parameter int STORE_WORD_SAMPLES = 12;
  parameter int STORE_ROW_WORDS = 12;
  parameter int STORE_COLUMNS = STORE_ROW_WORDS * STORE_WORD_SAMPLES;
  parameter int MACROS = LB_BANKS + STORE_BANKS + 1;

  // lane timing, set by imr_lane's pipeline
  parameter int REF_STAGE = 2;
  parameter int LANE_LATENCY = 8;

  // largest cost, given to a mode above 66
  parameter logic [COST_BITS-1:0] COST_MAX = '1;

  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef logic [MODE_BITS-1:0] mode_t;
  typedef logic [COST_BITS-1:0] cost_t;

endpackage
