module mud_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cfg_we,
  output logic [3:0]  cfg_addr,
  output logic [9:0]  cfg_wdata,
  input  logic [9:0]  cfg_rdata,
  output logic [1:0]  bank_commit,
  output logic [12:0] bank_re_count0,
  output logic [12:0] bank_re_count1,
  input  logic [1:0]  bank_release,
  input  logic        sts_aligned,
  input  logic [1:0]  sts_bank_loaded,
  input  logic        sts_pass_running,
  input  logic        evt_lost_re,
  input  logic        evt_lost_slot,
  input  logic [3:0]  lnk_corrupt,
  input  logic [3:0]  lnk_discard,
  input  logic [3:0]  lnk_stale
);

  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
  localparam logic [12:0] RE_COUNT_RESET = 13'd8064;

  logic              transfer_req;
  logic              transfer_req_sync;
  logic              transfer_ack;
  logic              transfer_ack_sync;
  logic              start;
  logic              accessing;
  logic              fetching;
  logic              request_we;
  logic [9:0]        request_word;
  logic [15:0]       request_wdata;
  logic              access_write;
  logic [9:0]        access_word;
  logic [15:0]       access_wdata;
  logic [31:0]       read_data;
  logic [31:0]       read_next;
  logic              bank;
  logic              user_hit;
  logic              re_count_hit;
  logic              commit_hit;
  logic              write_access;
  logic              reject;
  logic [3:0]        status;
  logic [15:0]       lost_re_count;
  logic [15:0]       lost_slot_count;
  logic [15:0]       reject_count;
  logic [3:0][15:0]  corrupt_count;
  logic [3:0][15:0]  discard_count;
  logic [3:0][15:0]  stale_count;

  // register clock side
  mud_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (transfer_ack),
    .q     (transfer_ack_sync)
  );

  // the request to the core drops when the acknowledge arrives, not when
  // reg_req drops, so that a core reset never repeats an acknowledged transfer.
  // reg_ack rises only while reg_req is high, because a requester reset can
  // drop reg_req a few cycles before reg_rst_n reaches this side.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      transfer_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (!transfer_req && !reg_ack && reg_req && !transfer_ack_sync) begin
        transfer_req <= 1'b1;
      end
      if (transfer_req && transfer_ack_sync) begin
        transfer_req <= 1'b0;
        reg_ack <= reg_req;
        reg_rdata <= read_data;
      end
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request fields, held on the register clock while the transfer is open,
  // so that the core clock takes them from registers of the same domain as
  // the request it synchronizes, never from the port itself
  always_ff @(posedge reg_clk) begin
    if (!transfer_req && !reg_ack && reg_req && !transfer_ack_sync) begin
      request_we <= reg_we;
      request_word <= reg_addr[11:2];
      request_wdata <= reg_wdata[15:0];
    end
  end

  // core side handshake
  mud_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_req),
    .q     (transfer_req_sync)
  );

  assign start = transfer_req_sync && !accessing && !fetching && !transfer_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessing <= 1'b0;
      fetching <= 1'b0;
      transfer_ack <= 1'b0;
    end else begin
      accessing <= start;
      fetching <= accessing;
      transfer_ack <= fetching || (transfer_ack && transfer_req_sync);
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_we;
      access_word <= request_word;
      access_wdata <= request_wdata;
    end
  end

  // bank register decode
  assign bank = access_word[5];
  assign user_hit = access_word[9:6] == 4'b0001 && access_word[4:3] == 2'b00;
  assign re_count_hit = access_word[9:6] == 4'b0001 && access_word[4:0] == 5'b10000;
  assign commit_hit = access_word[9:6] == 4'b0001 && access_word[4:0] == 5'b10001;
  assign write_access = accessing && access_write;
  assign reject = write_access && (user_hit || re_count_hit || commit_hit) && bank_commit[bank];

  // bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_commit <= 2'b00;
      bank_re_count0 <= RE_COUNT_RESET;
      bank_re_count1 <= RE_COUNT_RESET;
      cfg_we <= 1'b0;
    end else begin
      bank_commit <= bank_commit & ~bank_release;
      if (write_access && commit_hit && !reject && access_wdata[0]) begin
        bank_commit[bank] <= 1'b1;
      end
      if (write_access && re_count_hit && !reject && !bank) begin
        bank_re_count0 <= access_wdata[12:0];
      end
      if (write_access && re_count_hit && !reject && bank) begin
        bank_re_count1 <= access_wdata[12:0];
      end
      cfg_we <= write_access && user_hit && !reject;
    end
  end

  assign cfg_addr = {bank, access_word[2:0]};
  assign cfg_wdata = {access_wdata[15:8], access_wdata[1:0]};

  // status inputs
  always_ff @(posedge clk) begin
    status <= {sts_pass_running, sts_bank_loaded, sts_aligned};
  end

  // event counters
  mud_reg_counter u_lost_re_count (
    .clk   (clk),
    .rst_n (rst_n),
    .pulse (evt_lost_re),
    .count (lost_re_count)
  );

  mud_reg_counter u_lost_slot_count (
    .clk   (clk),
    .rst_n (rst_n),
    .pulse (evt_lost_slot),
    .count (lost_slot_count)
  );

  mud_reg_counter u_reject_count (
    .clk   (clk),
    .rst_n (rst_n),
    .pulse (reject),
    .count (reject_count)
  );

  for (genvar k = 0; k < 4; k++) begin : g_link
    mud_reg_counter u_corrupt_count (
      .clk   (clk),
      .rst_n (rst_n),
      .pulse (lnk_corrupt[k]),
      .count (corrupt_count[k])
    );

    mud_reg_counter u_discard_count (
      .clk   (clk),
      .rst_n (rst_n),
      .pulse (lnk_discard[k]),
      .count (discard_count[k])
    );

    mud_reg_counter u_stale_count (
      .clk   (clk),
      .rst_n (rst_n),
      .pulse (lnk_stale[k]),
      .count (stale_count[k])
    );
  end

  // read select
  always_comb begin
    casez (access_word)
      10'h000: read_next = ID_VALUE;
      10'h001: read_next = {26'b0, status[3], bank_commit, status[2:0]};
      10'h002: read_next = {16'b0, lost_re_count};
      10'h003: read_next = {16'b0, lost_slot_count};
      10'h004: read_next = {16'b0, reject_count};
      10'b00_0000_1??0: read_next = {discard_count[access_word[2:1]], corrupt_count[access_word[2:1]]};
      10'b00_0000_1??1: read_next = {16'b0, stale_count[access_word[2:1]]};
      10'b00_01?0_0???: read_next = {16'b0, cfg_rdata[9:2], 6'b0, cfg_rdata[1:0]};
      10'b00_01?1_0000: read_next = {19'b0, bank ? bank_re_count1 : bank_re_count0};
      10'b00_01?1_0001: read_next = {31'b0, bank_commit[bank]};
      default: read_next = '0;
    endcase
  end

  // read data is held until the next transfer and crosses as qualified data
  always_ff @(posedge clk) begin
    if (fetching) begin
      read_data <= read_next;
    end
  end

endmodule
