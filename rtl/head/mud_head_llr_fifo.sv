module mud_head_llr_fifo
  import mud_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [82:0]       write_beat,
  output logic              llr_valid,
  output logic [LLR_W-1:0]  llr_data,
  input  logic              llr_ready
);

  // There is no full check. The sequencer holds 16 credits, one for each beat
  // of storage here (15 entries and the output register), and issues a final
  // step or an erasure only with its credits in hand.
  localparam int DEPTH = 15;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic write_lap;
  logic read_lap;
  logic write_wrap;
  logic read_wrap;
  logic [82:0] stored [DEPTH];

  // entries
  // Every beat is written to its entry, also one that goes straight on to the
  // output register, to keep llr_ready off the entry clock gates.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [82:0] entry;

    mud_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_beat;
    end

    assign stored[i] = entry;
  end

  // pointers
  logic empty;
  logic load;
  logic take;

  assign empty = write_pointer == read_pointer && write_lap == read_lap;
  assign write_wrap = write_pointer == 4'(DEPTH - 1);
  assign read_wrap = read_pointer == 4'(DEPTH - 1);
  assign load = !llr_valid || llr_ready;
  assign take = load && (write || !empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_lap <= 1'b0;
      read_pointer <= '0;
      read_lap <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_wrap ? 4'd0 : write_pointer + 4'd1;
        write_lap <= write_lap ^ write_wrap;
      end
      if (take) begin
        read_pointer <= read_wrap ? 4'd0 : read_pointer + 4'd1;
        read_lap <= read_lap ^ read_wrap;
      end
      if (load) begin
        llr_valid <= write || !empty;
      end
    end
  end

  // output register
  // An empty FIFO passes the beat written in this cycle, so the register adds
  // no cycle to the latency.
  logic [82:0] output_beat;

  always_ff @(posedge clk) begin
    if (take) begin
      output_beat <= empty ? write_beat : stored[read_pointer];
    end
  end

  assign llr_data = {(LLR_W - 83)'(0), output_beat};

endmodule
