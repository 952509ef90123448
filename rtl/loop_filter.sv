module loop_filter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic skip,

  input  logic [15:0] quotient,
  input  logic negative,
  input  logic divisor_zero,
  input  logic [15:0] angle_upper,
  input  logic [15:0] angle_lower,
  input  logic [31:0] carrier_state,
  input  logic [31:0] code_state,
  input  logic [15:0] steps,
  input  logic [15:0] last_subcarrier_error,
  input  logic [31:0] disagreement,
  input  logic clear,

  input  logic [15:0] kc1,
  input  logic [15:0] kc2,
  input  logic [15:0] kk1,
  input  logic [15:0] kk2,
  input  logic [15:0] delay_scale,
  input  logic [15:0] group_delay,

  output logic done,
  output logic [15:0] discriminator,
  output logic [15:0] carrier_error,
  output logic [15:0] subcarrier_error,
  output logic step_taken,
  output logic [15:0] steps_next,
  output logic [31:0] resolved_delay,
  output logic [31:0] disagreement_next,
  output logic [31:0] carrier_state_next,
  output logic [31:0] carrier_rate,
  output logic [31:0] code_state_next,
  output logic [31:0] code_rate
);

  localparam int LAST_STEP = 21;
  localparam int DISAGREEMENT_SHIFT = 2;

  logic busy;
  logic [4:0] step;
  logic signed [15:0] code_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 5'(LAST_STEP));
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'(LAST_STEP)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  logic work_clk;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  // one multiplier, four gain bits a cycle from the top, five products in slots of four steps
  logic [2:0] slot;
  logic [1:0] digit_index;
  logic signed [17:0] operand;
  logic [15:0] gain;
  logic [3:0] digit;
  logic signed [21:0] partial;
  logic signed [34:0] product;
  logic signed [34:0] shifted;

  assign slot = 3'((step - 5'd1) >> 2);
  assign digit_index = 2'(step - 5'd1);

  always_comb begin
    case (slot)
      3'd0: begin
        operand = 18'(signed'(discriminator));
        gain = delay_scale;
      end
      3'd1: begin
        operand = 18'(signed'(carrier_error));
        gain = kc2;
      end
      3'd2: begin
        operand = 18'(signed'(carrier_error));
        gain = kc1;
      end
      3'd3: begin
        operand = 18'(code_error);
        gain = kk2;
      end
      default: begin
        operand = 18'(code_error);
        gain = kk1;
      end
    endcase
  end

  always_comb begin
    case (digit_index)
      2'd0: digit = gain[15:12];
      2'd1: digit = gain[11:8];
      2'd2: digit = gain[7:4];
      default: digit = gain[3:0];
    endcase
  end

  assign partial = 22'(operand) * $signed({1'b0, digit});
  assign shifted = (digit_index == 2'd0) ? 35'sd0 : (product <<< 4);

  always_ff @(posedge work_clk) begin
    if (step != 5'd0 && step <= 5'd20) begin
      product <= shifted + 35'(partial);
    end
  end

  // discriminator and phase errors
  logic [15:0] angle_sum;
  logic signed [15:0] divided;

  assign angle_sum = angle_upper + angle_lower;

  always_comb begin
    if (divisor_zero) begin
      divided = 16'sd0;
    end else if (negative) begin
      divided = -$signed(quotient);
    end else if (quotient[15]) begin
      divided = 16'sd32767;
    end else begin
      divided = $signed(quotient);
    end
  end

  // step arbitration: unwrap against the last record's e_s, filter the disagreement with the
  // envelope, then compare it
  logic signed [16:0] jump;
  logic signed [15:0] unwrapped_steps;
  logic signed [31:0] estimate;
  logic signed [27:0] envelope_delay;
  logic signed [31:0] difference;
  logic signed [32:0] filter_delta;
  logic signed [31:0] filtered;
  logic signed [32:0] rounded;
  logic signed [16:0] cycle_steps;
  logic signed [31:0] next_resolved;

  assign difference = 32'(envelope_delay) - estimate;
  assign filtered = disagreement_next;
  assign rounded = 33'(filtered) + 33'sd32768;
  assign next_resolved = {steps_next, 16'd0} + 32'(signed'(subcarrier_error));

  // each product is complete at the step after its slot
  always_ff @(posedge work_clk) begin
    case (step)
      5'd0: begin
        discriminator <= divided;
        carrier_error <= 16'(signed'(angle_sum) >>> 1);
        subcarrier_error <= angle_upper - angle_lower;
      end
      5'd1: begin
        jump <= 17'(signed'(subcarrier_error)) - 17'(signed'(last_subcarrier_error));
      end
      5'd2: begin
        if (skip || (jump >= -17'sd32768 && jump <= 17'sd32768)) begin
          unwrapped_steps <= signed'(steps);
        end else if (jump > 17'sd32768) begin
          unwrapped_steps <= signed'(steps) - 16'sd1;
        end else begin
          unwrapped_steps <= signed'(steps) + 16'sd1;
        end
      end
      5'd3: begin
        estimate <= {unwrapped_steps, 16'd0} + 32'(signed'(subcarrier_error));
      end
      5'd5: begin
        envelope_delay <= 28'(product >>> 8) - 28'(signed'(group_delay));
      end
      5'd6: begin
        filter_delta <= 33'(difference) - 33'(signed'(disagreement));
      end
      5'd7: begin
        disagreement_next <= signed'(disagreement) + 32'(filter_delta >>> DISAGREEMENT_SHIFT);
      end
      5'd8: begin
        if (skip || (filtered >= -32'sd32768 && filtered <= 32'sd32768)) begin
          cycle_steps <= '0;
        end else begin
          cycle_steps <= 17'(rounded >>> 16);
        end
      end
      5'd9: begin
        carrier_state_next <= carrier_state + 32'(product >>> 8);
        steps_next <= unwrapped_steps + 16'(cycle_steps);
        step_taken <= (cycle_steps != 17'sd0);
        // a step and the record that clears fresh both restart the filter
        if (skip && !clear) begin
          disagreement_next <= disagreement;
        end else if (skip || cycle_steps != 17'sd0) begin
          disagreement_next <= '0;
        end
      end
      5'd10: begin
        resolved_delay <= next_resolved;
        if (next_resolved > 32'sd32767) begin
          code_error <= 16'sd32767;
        end else if (next_resolved < -32'sd32768) begin
          code_error <= -16'sd32768;
        end else begin
          code_error <= 16'(next_resolved);
        end
      end
      5'd13: begin
        carrier_rate <= carrier_state_next + 32'(product >>> 4);
      end
      5'd17: begin
        code_state_next <= code_state + 32'(product >>> 12);
      end
      5'd21: begin
        code_rate <= code_state_next + 32'(product >>> 8);
      end
      default: ;
    endcase
  end

endmodule
