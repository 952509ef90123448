module upd_band
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [PARTITIONS-1:0] upd_valid,
  input  logic [63:0]           upd_data,

  output logic [PARTITIONS-1:0]       part_valid,
  output logic [PARTITIONS-1:0][63:0] part_data
);

  logic [PARTITIONS-1:0] west_valid_q;
  logic [63:0]           west_data_q;
  logic                  west_clk;
  logic [PARTITIONS-1:0] middle_valid_q;
  logic [63:0]           middle_data_q;
  logic                  middle_clk;

  // band west end, beside the update sender
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid_q <= '0;
    end else begin
      west_valid_q <= upd_valid;
    end
  end

  clock_gate u_west_gate (
    .clk(clk),
    .enable(|upd_valid),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  always_ff @(posedge west_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data_q <= '0;
    end else begin
      west_data_q <= upd_data;
    end
  end

  // band middle, between partitions 1 and 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid_q <= '0;
    end else begin
      middle_valid_q <= west_valid_q;
    end
  end

  clock_gate u_middle_gate (
    .clk(clk),
    .enable(|west_valid_q),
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

  // final register above each partition, loaded only for that partition's words
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    logic        valid_q;
    logic [63:0] data_q;
    logic        data_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= middle_valid_q[part];
      end
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(middle_valid_q[part]),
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

    assign part_valid[part] = valid_q;
    assign part_data[part] = data_q;
  end

endmodule
