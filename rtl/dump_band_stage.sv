module dump_band_stage #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upstream_valid,
  input  logic [63:0] upstream_data,

  input  logic        dump_valid,
  // the top two bits are replaced by the partition number
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] dump_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dump_ready,

  output logic        link_valid,
  output logic [63:0] link_data
);

  logic [1:0]  held_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic        ready_q;
  logic [63:0] entry0_q;
  logic        entry0_clk;
  logic [63:0] entry1_q;
  logic        entry1_clk;
  logic        link_valid_q;
  logic [63:0] link_data_q;
  logic        link_clk;

  logic        push;
  logic        pop;
  logic [1:0]  held_next;

  // upstream words pass first, and ready comes from the count after this edge so that an entry is
  // free whenever the partition sees it high
  assign push = dump_valid && ready_q;
  assign pop = !upstream_valid && (held_q != 2'd0);
  assign held_next = held_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
      link_valid_q <= 1'b0;
    end else begin
      held_q <= held_next;
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      ready_q <= held_next < 2'd2;
      link_valid_q <= upstream_valid || (held_q != 2'd0);
    end
  end

  // holding entries
  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(push && !write_pointer_q),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_q <= '0;
    end else begin
      entry0_q <= {PARTITION, dump_data[61:0]};
    end
  end

  clock_gate u_entry1_gate (
    .clk(clk),
    .enable(push && write_pointer_q),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry1_q <= '0;
    end else begin
      entry1_q <= {PARTITION, dump_data[61:0]};
    end
  end

  // link register toward the west
  clock_gate u_link_gate (
    .clk(clk),
    .enable(upstream_valid || (held_q != 2'd0)),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data_q <= '0;
    end else begin
      link_data_q <= upstream_valid ? upstream_data : (read_pointer_q ? entry1_q : entry0_q);
    end
  end

  assign dump_ready = ready_q;
  assign link_valid = link_valid_q;
  assign link_data = link_data_q;

endmodule
