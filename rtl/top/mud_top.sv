module mud_top
  import mud_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] lnk0_data,
  input  logic         lnk0_valid,
  output logic         lnk0_ready,
  input  logic [127:0] lnk1_data,
  input  logic         lnk1_valid,
  output logic         lnk1_ready,
  input  logic [127:0] lnk2_data,
  input  logic         lnk2_valid,
  output logic         lnk2_ready,
  input  logic [127:0] lnk3_data,
  input  logic         lnk3_valid,
  output logic         lnk3_ready,

  output logic [95:0]  llr_data,
  output logic         llr_valid,
  input  logic         llr_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  logic core_rst_n;
  logic port_rst_n;

  mud_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  mud_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (port_rst_n)
  );

  // core reset copies
  // The synchronized core reset reached every partition across the die in one
  // cycle and left 1.3 ps of flat setup slack. Each partition and each group of
  // the top's own units takes a registered copy instead, and the partitions'
  // copies are placed beside their rst_n pins. All copies are one cycle late
  // together, so the units leave reset in the same cycle as before.
  logic link_rst_n;
  logic seq_rst_n;
  logic [3:0] tile_rst_n;
  logic head_rst_n;
  logic llr_rst_n;
  logic regs_rst_n;

  mud_reset_stage u_rst_link (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (link_rst_n)
  );

  mud_reset_stage u_rst_seq (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (seq_rst_n)
  );

  mud_reset_stage u_rst_tile0 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[0])
  );

  mud_reset_stage u_rst_tile1 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[1])
  );

  mud_reset_stage u_rst_tile2 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[2])
  );

  mud_reset_stage u_rst_tile3 (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[3])
  );

  mud_reset_stage u_rst_head (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (head_rst_n)
  );

  mud_reset_stage u_rst_llr (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (llr_rst_n)
  );

  mud_reset_stage u_rst_regs (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (regs_rst_n)
  );

  // west links
  logic [3:0][127:0] lnk_in_data;
  logic [3:0]        lnk_in_valid;
  logic [3:0]        lnk_in_ready;
  logic [3:0][127:0] tile_lnk_data;
  logic [3:0]        tile_lnk_valid;
  logic [3:0]        tile_lnk_ready;

  assign lnk_in_data = {lnk3_data, lnk2_data, lnk1_data, lnk0_data};
  assign lnk_in_valid = {lnk3_valid, lnk2_valid, lnk1_valid, lnk0_valid};
  assign lnk0_ready = lnk_in_ready[0];
  assign lnk1_ready = lnk_in_ready[1];
  assign lnk2_ready = lnk_in_ready[2];
  assign lnk3_ready = lnk_in_ready[3];

  mud_link_frontend u_link0 (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .in_data   (lnk_in_data[0]),
    .in_valid  (lnk_in_valid[0]),
    .in_ready  (lnk_in_ready[0]),
    .out_data  (tile_lnk_data[0]),
    .out_valid (tile_lnk_valid[0]),
    .out_ready (tile_lnk_ready[0])
  );

  mud_link_frontend u_link1 (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .in_data   (lnk_in_data[1]),
    .in_valid  (lnk_in_valid[1]),
    .in_ready  (lnk_in_ready[1]),
    .out_data  (tile_lnk_data[1]),
    .out_valid (tile_lnk_valid[1]),
    .out_ready (tile_lnk_ready[1])
  );

  mud_link_frontend u_link2 (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .in_data   (lnk_in_data[2]),
    .in_valid  (lnk_in_valid[2]),
    .in_ready  (lnk_in_ready[2]),
    .out_data  (tile_lnk_data[2]),
    .out_valid (tile_lnk_valid[2]),
    .out_ready (tile_lnk_ready[2])
  );

  mud_link_frontend u_link3 (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .in_data   (lnk_in_data[3]),
    .in_valid  (lnk_in_valid[3]),
    .in_ready  (lnk_in_ready[3]),
    .out_data  (tile_lnk_data[3]),
    .out_valid (tile_lnk_valid[3]),
    .out_ready (tile_lnk_ready[3])
  );

  // sequencer
  logic [3:0]            sts_arrive;
  logic [3:0][TAG_W-1:0] sts_arrive_tag;
  logic [3:0][3:0]       sts_arrive_group;
  logic [3:0][1:0]       sts_gram_done;
  logic [3:0]            sts_sync;
  logic [3:0]            sts_sync_bank;
  logic [3:0]            sts_corrupt;
  logic [3:0]            sts_discard;
  logic [3:0]            sts_stale;

  logic                  sts_pass_done;
  logic                  bc_valid;
  logic [2:0]            bc_slot;
  logic [2:0]            bc_user;
  logic [CW-1:0]         bc_data;
  logic [LLR_W-1:0]      head_llr_data;
  logic                  head_llr_valid;
  logic                  head_llr_ready;

  logic [1:0]            bank_commit;
  logic [12:0]           bank_re_count0;
  logic [12:0]           bank_re_count1;
  logic [1:0]            bank_release;
  logic                  sts_aligned;
  logic [1:0]            sts_bank_loaded;
  logic                  sts_pass_running;
  logic                  evt_lost_re;
  logic                  evt_lost_slot;

  logic [3:0]            cmd_valid;
  logic [2:0]            cmd_op;
  logic [2:0]            cmd_slot;
  logic [2:0]            cmd_user;
  logic [5:0]            cmd_entry;
  logic [3:0]            cmd_group;
  logic                  cmd_bank;
  logic                  cmd_first;
  logic                  cmd_final;
  logic [1:0]            cmd_bank_open;

  logic                  head_cmd_valid;
  logic [1:0]            head_cmd_op;
  logic [2:0]            head_cmd_slot;
  logic [TAG_W-1:0]      head_cmd_tag;
  logic                  head_cmd_bank;

  mud_re_sequencer u_seq (
    .clk              (clk),
    .rst_n            (seq_rst_n),
    .sts_arrive       (sts_arrive),
    .sts_arrive_tag   (sts_arrive_tag),
    .sts_arrive_group (sts_arrive_group),
    .sts_gram_done    (sts_gram_done),
    .sts_sync         (sts_sync),
    .sts_sync_bank    (sts_sync_bank),
    .sts_pass_done    (sts_pass_done),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_user          (bc_user),
    .llr_valid        (head_llr_valid),
    .llr_ready        (head_llr_ready),
    .bank_commit      (bank_commit),
    .bank_re_count0   (bank_re_count0),
    .bank_re_count1   (bank_re_count1),
    .bank_release     (bank_release),
    .sts_aligned      (sts_aligned),
    .sts_bank_loaded  (sts_bank_loaded),
    .sts_pass_running (sts_pass_running),
    .evt_lost_re      (evt_lost_re),
    .evt_lost_slot    (evt_lost_slot),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_slot         (cmd_slot),
    .cmd_user         (cmd_user),
    .cmd_entry        (cmd_entry),
    .cmd_group        (cmd_group),
    .cmd_bank         (cmd_bank),
    .cmd_first        (cmd_first),
    .cmd_final        (cmd_final),
    .cmd_bank_open    (cmd_bank_open),
    .head_cmd_valid   (head_cmd_valid),
    .head_cmd_op      (head_cmd_op),
    .head_cmd_slot    (head_cmd_slot),
    .head_cmd_tag     (head_cmd_tag),
    .head_cmd_bank    (head_cmd_bank)
  );

  // tile k takes its commands k cycles after tile 0, from a delay line that
  // follows the ring
  typedef struct packed {
    logic [2:0] op;
    logic [2:0] slot;
    logic [2:0] user;
    logic [5:0] entry;
    logic [3:0] group;
    logic       bank;
    logic       first;
    logic       final_step;
    logic [1:0] bank_open;
  } tile_cmd_t;

  tile_cmd_t [3:0] tile_cmd;
  logic [3:1]      delay1_valid;
  logic [3:2]      delay2_valid;
  logic [3:0]      tile_cmd_valid;

  assign tile_cmd_valid[0] = cmd_valid[0];
  assign tile_cmd[0] = {cmd_op, cmd_slot, cmd_user, cmd_entry, cmd_group, cmd_bank,
                        cmd_first, cmd_final, cmd_bank_open};

  mud_cmd_delay #(
    .WIDTH   ($bits(tile_cmd_t)),
    .VALID_W (3)
  ) u_cmd_delay1 (
    .clk       (clk),
    .rst_n     (seq_rst_n),
    .in_valid  (cmd_valid[3:1]),
    .in_data   (tile_cmd[0]),
    .out_valid (delay1_valid),
    .out_data  (tile_cmd[1])
  );

  mud_cmd_delay #(
    .WIDTH   ($bits(tile_cmd_t)),
    .VALID_W (2)
  ) u_cmd_delay2 (
    .clk       (clk),
    .rst_n     (seq_rst_n),
    .in_valid  (delay1_valid[3:2]),
    .in_data   (tile_cmd[1]),
    .out_valid (delay2_valid),
    .out_data  (tile_cmd[2])
  );

  mud_cmd_delay #(
    .WIDTH   ($bits(tile_cmd_t)),
    .VALID_W (1)
  ) u_cmd_delay3 (
    .clk       (clk),
    .rst_n     (seq_rst_n),
    .in_valid  (delay2_valid[3]),
    .in_data   (tile_cmd[2]),
    .out_valid (tile_cmd_valid[3]),
    .out_data  (tile_cmd[3])
  );

  assign tile_cmd_valid[1] = delay1_valid[1];
  assign tile_cmd_valid[2] = delay2_valid[2];

  // ring, tile 0 first
  logic [4:0]                  ring_valid;
  logic [4:0]                  ring_kind;
  logic [4:0][RING_TAG_W-1:0]  ring_tag;
  logic [4:0][RING_DATA_W-1:0] ring_data;

  assign ring_valid[0] = 1'b0;
  assign ring_kind[0] = RING_STEP;
  assign ring_tag[0] = '0;
  assign ring_data[0] = '0;

  mud_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .lnk_data         (tile_lnk_data[0]),
    .lnk_valid        (tile_lnk_valid[0]),
    .lnk_ready        (tile_lnk_ready[0]),
    .cmd_valid        (tile_cmd_valid[0]),
    .cmd_op           (tile_cmd[0].op),
    .cmd_slot         (tile_cmd[0].slot),
    .cmd_user         (tile_cmd[0].user),
    .cmd_entry        (tile_cmd[0].entry),
    .cmd_group        (tile_cmd[0].group),
    .cmd_bank         (tile_cmd[0].bank),
    .cmd_first        (tile_cmd[0].first),
    .cmd_final        (tile_cmd[0].final_step),
    .cmd_bank_open    (tile_cmd[0].bank_open),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_user          (bc_user),
    .bc_data          (bc_data),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_kind     (ring_kind[0]),
    .ring_in_tag      (ring_tag[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_kind    (ring_kind[1]),
    .ring_out_tag     (ring_tag[1]),
    .ring_out_data    (ring_data[1]),
    .sts_arrive       (sts_arrive[0]),
    .sts_arrive_tag   (sts_arrive_tag[0]),
    .sts_arrive_group (sts_arrive_group[0]),
    .sts_gram_done    (sts_gram_done[0]),
    .sts_sync         (sts_sync[0]),
    .sts_sync_bank    (sts_sync_bank[0]),
    .sts_corrupt      (sts_corrupt[0]),
    .sts_discard      (sts_discard[0]),
    .sts_stale        (sts_stale[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  mud_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .lnk_data         (tile_lnk_data[1]),
    .lnk_valid        (tile_lnk_valid[1]),
    .lnk_ready        (tile_lnk_ready[1]),
    .cmd_valid        (tile_cmd_valid[1]),
    .cmd_op           (tile_cmd[1].op),
    .cmd_slot         (tile_cmd[1].slot),
    .cmd_user         (tile_cmd[1].user),
    .cmd_entry        (tile_cmd[1].entry),
    .cmd_group        (tile_cmd[1].group),
    .cmd_bank         (tile_cmd[1].bank),
    .cmd_first        (tile_cmd[1].first),
    .cmd_final        (tile_cmd[1].final_step),
    .cmd_bank_open    (tile_cmd[1].bank_open),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_user          (bc_user),
    .bc_data          (bc_data),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_kind     (ring_kind[1]),
    .ring_in_tag      (ring_tag[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_kind    (ring_kind[2]),
    .ring_out_tag     (ring_tag[2]),
    .ring_out_data    (ring_data[2]),
    .sts_arrive       (sts_arrive[1]),
    .sts_arrive_tag   (sts_arrive_tag[1]),
    .sts_arrive_group (sts_arrive_group[1]),
    .sts_gram_done    (sts_gram_done[1]),
    .sts_sync         (sts_sync[1]),
    .sts_sync_bank    (sts_sync_bank[1]),
    .sts_corrupt      (sts_corrupt[1]),
    .sts_discard      (sts_discard[1]),
    .sts_stale        (sts_stale[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  mud_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .lnk_data         (tile_lnk_data[2]),
    .lnk_valid        (tile_lnk_valid[2]),
    .lnk_ready        (tile_lnk_ready[2]),
    .cmd_valid        (tile_cmd_valid[2]),
    .cmd_op           (tile_cmd[2].op),
    .cmd_slot         (tile_cmd[2].slot),
    .cmd_user         (tile_cmd[2].user),
    .cmd_entry        (tile_cmd[2].entry),
    .cmd_group        (tile_cmd[2].group),
    .cmd_bank         (tile_cmd[2].bank),
    .cmd_first        (tile_cmd[2].first),
    .cmd_final        (tile_cmd[2].final_step),
    .cmd_bank_open    (tile_cmd[2].bank_open),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_user          (bc_user),
    .bc_data          (bc_data),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_kind     (ring_kind[2]),
    .ring_in_tag      (ring_tag[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_kind    (ring_kind[3]),
    .ring_out_tag     (ring_tag[3]),
    .ring_out_data    (ring_data[3]),
    .sts_arrive       (sts_arrive[2]),
    .sts_arrive_tag   (sts_arrive_tag[2]),
    .sts_arrive_group (sts_arrive_group[2]),
    .sts_gram_done    (sts_gram_done[2]),
    .sts_sync         (sts_sync[2]),
    .sts_sync_bank    (sts_sync_bank[2]),
    .sts_corrupt      (sts_corrupt[2]),
    .sts_discard      (sts_discard[2]),
    .sts_stale        (sts_stale[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  mud_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .lnk_data         (tile_lnk_data[3]),
    .lnk_valid        (tile_lnk_valid[3]),
    .lnk_ready        (tile_lnk_ready[3]),
    .cmd_valid        (tile_cmd_valid[3]),
    .cmd_op           (tile_cmd[3].op),
    .cmd_slot         (tile_cmd[3].slot),
    .cmd_user         (tile_cmd[3].user),
    .cmd_entry        (tile_cmd[3].entry),
    .cmd_group        (tile_cmd[3].group),
    .cmd_bank         (tile_cmd[3].bank),
    .cmd_first        (tile_cmd[3].first),
    .cmd_final        (tile_cmd[3].final_step),
    .cmd_bank_open    (tile_cmd[3].bank_open),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_user          (bc_user),
    .bc_data          (bc_data),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_kind     (ring_kind[3]),
    .ring_in_tag      (ring_tag[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_kind    (ring_kind[4]),
    .ring_out_tag     (ring_tag[4]),
    .ring_out_data    (ring_data[4]),
    .sts_arrive       (sts_arrive[3]),
    .sts_arrive_tag   (sts_arrive_tag[3]),
    .sts_arrive_group (sts_arrive_group[3]),
    .sts_gram_done    (sts_gram_done[3]),
    .sts_sync         (sts_sync[3]),
    .sts_sync_bank    (sts_sync_bank[3]),
    .sts_corrupt      (sts_corrupt[3]),
    .sts_discard      (sts_discard[3]),
    .sts_stale        (sts_stale[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // head
  logic       cfg_we;
  logic [3:0] cfg_addr;
  logic [9:0] cfg_wdata;
  logic [9:0] cfg_rdata;

  mud_head u_head (
    .clk           (clk),
    .rst_n         (head_rst_n),
    .ring_in_valid (ring_valid[4]),
    .ring_in_kind  (ring_kind[4]),
    .ring_in_tag   (ring_tag[4]),
    .ring_in_data  (ring_data[4]),
    .bc_valid      (bc_valid),
    .bc_slot       (bc_slot),
    .bc_user       (bc_user),
    .bc_data       (bc_data),
    .cmd_valid     (head_cmd_valid),
    .cmd_op        (head_cmd_op),
    .cmd_slot      (head_cmd_slot),
    .cmd_tag       (head_cmd_tag),
    .cmd_bank      (head_cmd_bank),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .sts_pass_done (sts_pass_done),
    .llr_data      (head_llr_data),
    .llr_valid     (head_llr_valid),
    .llr_ready     (head_llr_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // east llr stream
  mud_llr_stage u_llr (
    .clk       (clk),
    .rst_n     (llr_rst_n),
    .in_data   (head_llr_data),
    .in_valid  (head_llr_valid),
    .in_ready  (head_llr_ready),
    .out_data  (llr_data),
    .out_valid (llr_valid),
    .out_ready (llr_ready)
  );

  // register port
  mud_reg_port u_regs (
    .clk              (clk),
    .rst_n            (regs_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (port_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .bank_commit      (bank_commit),
    .bank_re_count0   (bank_re_count0),
    .bank_re_count1   (bank_re_count1),
    .bank_release     (bank_release),
    .sts_aligned      (sts_aligned),
    .sts_bank_loaded  (sts_bank_loaded),
    .sts_pass_running (sts_pass_running),
    .evt_lost_re      (evt_lost_re),
    .evt_lost_slot    (evt_lost_slot),
    .lnk_corrupt      (sts_corrupt),
    .lnk_discard      (sts_discard),
    .lnk_stale        (sts_stale)
  );

  // the top's own chains are stitched after placement
  assign scan_out[23:20] = '0;

endmodule
