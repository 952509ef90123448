module lobe_mixer
  import trk_pkg::*;
  import trk_part_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic advance,
  input  logic single,
  input  logic [SAMPLES_PER_CYCLE-1:0][7:0] samples,
  input  logic [SAMPLES_PER_CYCLE-1:0][2:0] lane_index,
  output logic signed [BLOCK_WIDTH-1:0] block_i,
  output logic signed [BLOCK_WIDTH-1:0] block_q
);

  logic stage_clk;
  logic signed [SAMPLES_PER_CYCLE-1:0][MIX_WIDTH-1:0] mixed_i;
  logic signed [SAMPLES_PER_CYCLE-1:0][MIX_WIDTH-1:0] mixed_q;
  logic signed [BLOCK_WIDTH-1:0] sum_i;
  logic signed [BLOCK_WIDTH-1:0] sum_q;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // multiply by exp(-j phase) with the eight-step table
  for (genvar lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin : g_lane
    logic signed [MIX_WIDTH-1:0] sample_i;
    logic signed [MIX_WIDTH-1:0] sample_q;
    logic signed [MIX_WIDTH-1:0] cosine;
    logic signed [MIX_WIDTH-1:0] sine;
    logic lane_on;

    assign sample_i = MIX_WIDTH'(signed'(samples[lane][7:4]));
    assign sample_q = MIX_WIDTH'(signed'(samples[lane][3:0]));
    assign lane_on = (lane == 0) || !single;

    always_comb begin
      case (lane_index[lane])
        3'd0: cosine = 6'sd2;
        3'd1: cosine = 6'sd1;
        3'd2: cosine = -6'sd1;
        3'd3: cosine = -6'sd2;
        3'd4: cosine = -6'sd2;
        3'd5: cosine = -6'sd1;
        3'd6: cosine = 6'sd1;
        default: cosine = 6'sd2;
      endcase
    end

    always_comb begin
      case (lane_index[lane])
        3'd0: sine = 6'sd1;
        3'd1: sine = 6'sd2;
        3'd2: sine = 6'sd2;
        3'd3: sine = 6'sd1;
        3'd4: sine = -6'sd1;
        3'd5: sine = -6'sd2;
        3'd6: sine = -6'sd2;
        default: sine = -6'sd1;
      endcase
    end

    always_comb begin
      if (lane_on) begin
        mixed_i[lane] = sample_i * cosine + sample_q * sine;
        mixed_q[lane] = sample_q * cosine - sample_i * sine;
      end else begin
        mixed_i[lane] = '0;
        mixed_q[lane] = '0;
      end
    end
  end

  // block sums
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin
      sum_i = sum_i + BLOCK_WIDTH'(signed'(mixed_i[lane]));
      sum_q = sum_q + BLOCK_WIDTH'(signed'(mixed_q[lane]));
    end
  end

  always_ff @(posedge stage_clk) begin
    block_i <= sum_i;
    block_q <= sum_q;
  end

endmodule
