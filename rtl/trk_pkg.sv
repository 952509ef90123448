package trk_pkg;

  // sizing
  localparam int SAMPLES_PER_CYCLE = 4;
  localparam int CHUNK_SAMPLES = 256;
  localparam int CHUNK_WORDS = 64;
  localparam int SLOTS = 8;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = 32;

  // chunk schedule
  localparam int HEADER_LEAD = 16;
  localparam int SLOT_GAP = 2;
  localparam int SLOT_DATA_CYCLES = (SAMPLES_PER_CYCLE == 4) ? 64 : 86;
  localparam int SLOT_CYCLES = SLOT_DATA_CYCLES + SLOT_GAP;
  localparam int WRITEBACK_WAIT = 16;
  localparam int UPDATE_BUDGET = 96;
  localparam int UPDATE_DELAY_CHUNKS = 8;

  // epoch rules
  localparam int EPOCH_MIN_CHUNKS = 150;
  localparam int EPOCH_FORCE_CHUNKS = 161;

  // datapath widths
  localparam int ACC_WIDTH = 20;
  localparam int FILTER_WIDTH = 9;
  localparam int PHASE_WIDTH = 32;
  localparam int CODE_PHASE_WIDTH = 44;

  // update bus kinds
  localparam logic [3:0] UPD_FIELD = 4'd1;
  localparam logic [3:0] UPD_CONTEXT = 4'd2;
  localparam logic [3:0] UPD_CODE = 4'd3;
  localparam logic [3:0] UPD_ENABLE = 4'd4;

endpackage
