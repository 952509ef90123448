module lobe_nco
  import trk_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic advance,
  input  logic preload,
  input  logic single,
  input  logic [PHASE_WIDTH-1:0] start_phase,
  input  logic [PHASE_WIDTH-1:0] start_rate,
  output logic [SAMPLES_PER_CYCLE-1:0][2:0] lane_index,
  output logic [PHASE_WIDTH-1:0] phase
);

  logic stage_clk;
  logic [PHASE_WIDTH-1:0] rate;
  logic [PHASE_WIDTH-1:0] step;
  logic [SAMPLES_PER_CYCLE-1:0][2:0] lane_index_next;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || preload),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  assign step = single ? rate : rate * PHASE_WIDTH'(SAMPLES_PER_CYCLE);

  for (genvar lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin : g_lane
    assign lane_index_next[lane] = 3'((phase + rate * PHASE_WIDTH'(lane)) >> (PHASE_WIDTH - 3));
  end

  // the next slot's context is loaded in the idle cycle before its first group
  always_ff @(posedge stage_clk) begin
    if (preload) begin
      phase <= start_phase;
      rate <= start_rate;
    end else begin
      phase <= phase + step;
    end
    lane_index <= lane_index_next;
  end

endmodule
