package trk_part_pkg;

  // datapath shape
  localparam int LOBES = 2;
  localparam int TAPS = 3;
  localparam int ACCUMULATORS = 12;
  localparam int MIX_WIDTH = 6;
  localparam int BLOCK_WIDTH = MIX_WIDTH + $clog2(trk_pkg::SAMPLES_PER_CYCLE);
  // with an even lane count every chip sum is even, so it is kept halved
  localparam int CHIP_SUM_SHIFT = (trk_pkg::SAMPLES_PER_CYCLE % 2 == 0) ? 1 : 0;
  localparam int CHIP_SUM_WIDTH = $clog2(trk_pkg::SAMPLES_PER_CYCLE + 1) + 1 - CHIP_SUM_SHIFT;
  localparam int PRODUCT_WIDTH = trk_pkg::FILTER_WIDTH + CHIP_SUM_WIDTH - 1;
  localparam int CHIP_WIDTH = 12;
  localparam int CODE_WORD_WIDTH = 6;

  // stage 0 is the lane group that enters the oscillators, stage 5 the accumulators
  localparam int STAGES = 6;

  // the gearbox in front of the lanes adds one cycle at three samples per cycle
  localparam int LANE_DELAY = (trk_pkg::SAMPLES_PER_CYCLE == 3) ? 1 : 0;

  // context write masks
  localparam logic [1:0] MASK_FULL = 2'd0;
  localparam logic [1:0] MASK_LOW = 2'd1;
  localparam logic [1:0] MASK_HIGH = 2'd2;
  localparam logic [1:0] MASK_FILTER = 2'd3;

endpackage
