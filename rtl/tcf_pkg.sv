package tcf_pkg;

  // partition geometry
  localparam int CHANNELS = 8;
  localparam int SECTIONS = 3;
  localparam int SLOTS = CHANNELS * SECTIONS;
  localparam int FRAME_CYCLES = 28;

  // sample and coefficient formats
  localparam int ADC_BITS = 10;
  localparam int PED_BITS = 11;
  localparam int SAMPLE_BITS = 16;
  localparam int COEF_BITS = 16;
  localparam int COEF_FRAC = 15;
  localparam int HIST_BITS = 18;
  localparam int COEF_MAX = 32704;

  // snapshot banks
  localparam int SNAPSHOT_DEPTH = 256;
  localparam int SNAPSHOT_READ_LATENCY = 2;
  localparam int WINDOW_PRE = 16;
  localparam int TAIL_START = 48;
  localparam int QUIET_SAMPLES = 32;

  // scan
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 7;
  localparam int SCAN_CHAINS = 4 * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // derandomizer and clusters
  localparam int FIFO_DEPTH = 512;
  localparam int CLUSTER_MAX_SAMPLES = 16;
  localparam int ZS_PRE = 2;
  localparam int ZS_POST = 2;

  // datapath pipeline
  localparam int MULT_LATENCY = 2;

endpackage
