module cordic (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  output logic done,
  output logic [23:0] magnitude,
  output logic [15:0] angle
);

  localparam int ITERATIONS = 14;

  logic busy;
  logic [3:0] step;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0] z;

  // arctangent of 2^-i in units of 2^-16 of a cycle, looked up one step ahead
  logic [3:0] table_index;
  logic [15:0] table_value;
  logic [15:0] arctangent;

  assign table_index = start ? 4'd0 : step + 4'd1;

  always_comb begin
    case (table_index)
      4'd0: table_value = 16'd8192;
      4'd1: table_value = 16'd4836;
      4'd2: table_value = 16'd2555;
      4'd3: table_value = 16'd1297;
      4'd4: table_value = 16'd651;
      4'd5: table_value = 16'd326;
      4'd6: table_value = 16'd163;
      4'd7: table_value = 16'd81;
      4'd8: table_value = 16'd41;
      4'd9: table_value = 16'd20;
      4'd10: table_value = 16'd10;
      4'd11: table_value = 16'd5;
      4'd12: table_value = 16'd3;
      4'd13: table_value = 16'd1;
      default: table_value = 16'd0;
    endcase
  end

  // vector into the right half plane
  logic signed [25:0] start_x;
  logic signed [25:0] start_y;
  logic [15:0] start_z;

  always_comb begin
    start_x = {{4{in_i[19]}}, in_i, 2'b00};
    start_y = {{4{in_q[19]}}, in_q, 2'b00};
    start_z = 16'h0000;
    if (in_i[19]) begin
      start_x = -start_x;
      start_y = -start_y;
      start_z = 16'h8000;
    end
  end

  // one rotation a cycle
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic signed [25:0] next_x;
  logic signed [25:0] next_y;
  logic [15:0] next_z;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_comb begin
    if (!y[25]) begin
      next_x = x + y_shifted;
      next_y = y - x_shifted;
      next_z = z + arctangent;
    end else begin
      next_x = x - y_shifted;
      next_y = y + x_shifted;
      next_z = z - arctangent;
    end
  end

  logic vector_clk;

  clock_gate u_vector_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    arctangent <= table_value;
    if (start) begin
      x <= start_x;
      y <= start_y;
      z <= start_z;
    end else begin
      x <= next_x;
      y <= next_y;
      z <= next_z;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 4'(ITERATIONS - 1));
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // x stays positive after the first quadrant fold
  assign magnitude = x[25:2];
  assign angle = z;

endmodule
