module mud_llr_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [95:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // Two entries at the east edge, read by pointer. llr_ready then reaches
  // only the read pointer and the count, not the 96 data registers, which
  // missed its input budget when it enabled them.
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             write;
  logic             read;

  assign in_ready = count != 2'd2;
  assign write = in_valid && in_ready;
  assign read = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (write) begin
        write_pointer <= !write_pointer;
      end
      if (read) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(write) - 2'(read);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [95:0] data;

    always_ff @(posedge clk) begin
      if (write && write_pointer == 1'(e)) begin
        data <= in_data;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? g_entry[1].data : g_entry[0].data;

endmodule
