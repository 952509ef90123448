module afe_digitizer (
  input  wire rf_in_p,
  input  wire rf_in_n,
  input  wire adc_en,
  output logic adc_clk,
  output logic [3:0] adc_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import trk_bench_pkg::*;

  int index;
  logic [7:0] sample;
  realtime high_ns;
  realtime low_ns;
  realtime edge_ns;

  // each nibble appears at the first core clock edge at least 2 ns after the edge that launches it, inside
  // the sheet's window of 2.0 to 6.5 ns, because sharing the core's time steps keeps the simulation fast
  localparam realtime CHANGE_NS = 2.0;

  // the RF pins must carry what the testbench drives on the top's ports
  always @(rf_changes) begin
    #(1.0);
    if (rf_in_p !== rf_level || rf_in_n !== !rf_level) begin
      $error("rf_in_p and rf_in_n are %b%b at the digitizer, the testbench drives %b%b", rf_in_p, rf_in_n,
             rf_level, !rf_level);
    end
  end

  task automatic drive(input logic [3:0] nibble, input realtime phase_ns);
    if (core_half_ps != 0 && CHANGE_NS + core_half_ps / 1000.0 < phase_ns) begin
      do begin
        @(core_edges);
      end while ($realtime - edge_ns < CHANGE_NS);
    end else begin
      #(CHANGE_NS);
    end
    adc_data = nibble;
    #(edge_ns + phase_ns - $realtime);
    edge_ns = edge_ns + phase_ns;
  endtask

  task automatic wait_core(input bit level);
    do begin
      @(core_edges);
    end while (core_high != level);
  endtask

  initial begin
    adc_clk = 1'b0;
    adc_data = 4'h0;
    index = 0;
    sample = 8'h00;
    wait (adc_run);
    high_ns = (adc_period_ps / 2) / 1000.0;
    low_ns = (adc_period_ps - adc_period_ps / 2) / 1000.0;
    #(adc_offset_ps / 1000.0);
    edge_ns = $realtime;

    forever begin
      if (adc_follows_core) begin
        wait_core(1'b1);
      end
      adc_clk = 1'b1;

      // start and stop on the level of adc_en seen at the rising edge
      if (adc_en !== 1'b1) begin
        converting = 1'b0;
      end else if (!converting) begin
        converting = 1'b1;
        index = 0;
        launched = -1;
        exhausted = 1'b0;
      end

      // I on the rising edge, Q on the falling edge
      if (converting) begin
        exhausted = index >= samples.size();
        sample = exhausted ? 8'h00 : samples[index];
        launched = index;
      end else begin
        sample = 8'h00;
      end
      if (adc_follows_core) begin
        #(CHANGE_NS);
        adc_data = sample[7:4];
        wait_core(1'b0);
        adc_clk = 1'b0;
        #(CHANGE_NS);
        adc_data = sample[3:0];
      end else begin
        drive(sample[7:4], high_ns);
        adc_clk = 1'b0;
        drive(sample[3:0], low_ns);
      end
      if (converting) begin
        index++;
      end
    end
  end

endmodule
