module bcast_band
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [2:0]  beat_slot,
  input  logic        beat_sos,
  input  logic        beat_eos,
  input  logic        beat_epoch,
  input  logic        beat_gap,

  output logic [PARTITIONS-1:0]       bcast_valid,
  output logic [PARTITIONS-1:0][31:0] bcast_data,
  output logic [PARTITIONS-1:0][2:0]  bcast_slot,
  output logic [PARTITIONS-1:0]       bcast_sos,
  output logic [PARTITIONS-1:0]       bcast_eos,
  output logic [PARTITIONS-1:0]       bcast_epoch,
  output logic [PARTITIONS-1:0]       bcast_gap
);

  logic [7:0]  west_control_q;
  logic [31:0] west_data_q;
  logic        west_clk;
  logic [7:0]  middle_control_q;
  logic [31:0] middle_data_q;
  logic        middle_clk;

  // band west end, beside the replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_control_q <= '0;
    end else begin
      west_control_q <= {beat_valid, beat_slot, beat_sos, beat_eos, beat_epoch, beat_gap};
    end
  end

  clock_gate u_west_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data_q <= '0;
    end else begin
      west_data_q <= beat_data;
    end
  end

  // band middle, between partitions 1 and 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_control_q <= '0;
    end else begin
      middle_control_q <= west_control_q;
    end
  end

  clock_gate u_middle_gate (
    .clk(clk),
    .enable(west_control_q[7]),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_data_q <= '0;
    end else begin
      middle_data_q <= west_data_q;
    end
  end

  // one final register above each partition, kept apart although the four are equal
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    logic [7:0]  control_q;
    logic [31:0] data_q;
    logic        data_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= middle_control_q;
      end
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(middle_control_q[7]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= middle_data_q;
      end
    end

    assign bcast_valid[part] = control_q[7];
    assign bcast_slot[part] = control_q[6:4];
    assign bcast_sos[part] = control_q[3];
    assign bcast_eos[part] = control_q[2];
    assign bcast_epoch[part] = control_q[1];
    assign bcast_gap[part] = control_q[0];
    assign bcast_data[part] = data_q;
  end

endmodule
