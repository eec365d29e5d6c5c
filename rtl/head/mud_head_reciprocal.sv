module mud_head_reciprocal
  import mud_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic signed [13:0]  in_diagonal,
  input  logic [3:0]          in_group,
  input  logic [2:0]          in_user,
  output logic                out_valid,
  output logic [3:0]          out_group,
  output logic [2:0]          out_user,
  output logic [RECIP_W-1:0]  out_recip,
  output logic [12:0]         out_sinr
);

  localparam int STAGES = 8;
  localparam int BITS_PER_STAGE = RECIP_W / STAGES;
  localparam int DIVISOR_W = 13;

  // Division starts from 2^25 >> 16. Every diagonal above 512 exceeds it, so
  // the quotient fits 16 bits, and smaller diagonals saturate.
  localparam logic [DIVISOR_W-1:0] FIRST_REMAINDER = DIVISOR_W'(1 << (RECIP_SHIFT - RECIP_W));
  localparam logic signed [13:0] SATURATION_LIMIT = 14'sd512;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  // data stages run only while a pass is in the pipeline
  logic data_clk;

  mud_clock_gate u_data_gate (
    .clk(clk),
    .enable(in_valid | (|valid[STAGES-2:0])),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // Each stage keeps its registers in its own scope rather than in arrays
  // across stages, so that the netlist's register names follow the RTL's.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DIVISOR_W-1:0] divisor;
    logic [RECIP_W-1:0] quotient;
    logic [3:0] group;
    logic [2:0] user;
    logic [DIVISOR_W-1:0] divisor_in;
    logic [DIVISOR_W-1:0] remainder_in;
    logic [RECIP_W-1:0] quotient_in;
    logic saturated_in;
    logic [3:0] group_in;
    logic [2:0] user_in;
    logic [DIVISOR_W:0] trial;
    logic fits;
    logic [DIVISOR_W-1:0] remainder_next;
    logic [RECIP_W-1:0] quotient_next;

    if (s == 0) begin : g_entry
      assign divisor_in = in_diagonal[13] ? '0 : in_diagonal[DIVISOR_W-1:0];
      assign remainder_in = FIRST_REMAINDER;
      assign quotient_in = '0;
      assign saturated_in = in_diagonal <= SATURATION_LIMIT;
      assign group_in = in_group;
      assign user_in = in_user;
    end else begin : g_chain
      assign divisor_in = g_stage[s-1].divisor;
      assign remainder_in = g_stage[s-1].g_remainder.remainder;
      assign quotient_in = g_stage[s-1].quotient;
      assign saturated_in = saturated[s-1];
      assign group_in = g_stage[s-1].group;
      assign user_in = g_stage[s-1].user;
    end

    // restoring division, two quotient bits a stage
    always_comb begin
      remainder_next = remainder_in;
      quotient_next = quotient_in;
      for (int i = 0; i < BITS_PER_STAGE; i++) begin
        trial = {remainder_next, 1'b0};
        fits = trial >= {1'b0, divisor_in};
        remainder_next = fits ? DIVISOR_W'(trial - {1'b0, divisor_in}) : trial[DIVISOR_W-1:0];
        quotient_next = {quotient_next[RECIP_W-2:0], fits};
      end
    end

    always_ff @(posedge data_clk) begin
      divisor <= divisor_in;
      quotient <= quotient_next;
      saturated[s] <= saturated_in;
      group <= group_in;
      user <= user_in;
    end

    if (s < STAGES - 1) begin : g_remainder
      logic [DIVISOR_W-1:0] remainder;

      always_ff @(posedge data_clk) begin
        remainder <= remainder_next;
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_group = g_stage[STAGES-1].group;
  assign out_user = g_stage[STAGES-1].user;
  assign out_recip = saturated[STAGES-1] ? '1 : g_stage[STAGES-1].quotient;
  assign out_sinr = g_stage[STAGES-1].divisor;

endmodule
