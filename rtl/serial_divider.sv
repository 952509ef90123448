module serial_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [24:0] dividend,
  input  logic [24:0] divisor,
  output logic done,
  output logic [15:0] quotient
);

  logic busy;
  logic [3:0] step;
  logic [25:0] remainder;
  logic [24:0] held_divisor;

  // restoring division, one quotient bit a cycle, most significant first
  logic fits;
  logic [24:0] reduced;

  // the partial remainder stays below twice the divisor, so what is left after a
  // subtraction, or kept without one, fits in 25 bits
  assign fits = (remainder >= {1'b0, held_divisor});
  assign reduced = fits ? 25'(remainder - {1'b0, held_divisor}) : 25'(remainder);

  logic divide_clk;

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= {1'b0, dividend};
      held_divisor <= divisor;
      quotient <= '0;
    end else begin
      remainder <= {reduced, 1'b0};
      quotient <= {quotient[14:0], fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 4'd15);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
