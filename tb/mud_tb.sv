module mud_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mud_tb_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LOST_RE = 12'h008;
  localparam logic [11:0] ADDR_LOST_SLOT = 12'h00C;
  localparam logic [11:0] ADDR_CFG_REJECT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
  localparam logic [31:0] USER_RESET = 32'h0000_4000;
  localparam logic [31:0] RE_COUNT_RESET = 32'd8064;
  localparam int REG_RESET_CYCLES = 8;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [127:0] lnk_data [4];
  logic [3:0] lnk_valid;
  logic [3:0] lnk_ready;
  logic [95:0] llr_data;
  logic llr_valid;
  logic llr_ready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  mud_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lnk0_data   (lnk_data[0]),
    .lnk0_valid  (lnk_valid[0]),
    .lnk0_ready  (lnk_ready[0]),
    .lnk1_data   (lnk_data[1]),
    .lnk1_valid  (lnk_valid[1]),
    .lnk1_ready  (lnk_ready[1]),
    .lnk2_data   (lnk_data[2]),
    .lnk2_valid  (lnk_valid[2]),
    .lnk2_ready  (lnk_ready[2]),
    .lnk3_data   (lnk_data[3]),
    .lnk3_valid  (lnk_valid[3]),
    .lnk3_ready  (lnk_ready[3]),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  for (genvar k = 0; k < 4; k++) begin : g_link
    mud_tb_link u_link (
      .clk   (clk),
      .link  (2'(k)),
      .data  (lnk_data[k]),
      .valid (lnk_valid[k]),
      .ready (lnk_ready[k])
    );
  end

  mud_tb_llr u_llr (
    .clk   (clk),
    .data  (llr_data),
    .valid (llr_valid),
    .ready (llr_ready)
  );

  mud_tb_reg u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .core_rst_n (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // clocks
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int reg_phase_ps;
  int core_reset_cycles;
  int seed;
  string test;
  string test_list;
  longint watchdog;
  longint watch_base;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    core_reset_cycles = 49;
    if ($rtoi(45.0 / period_ns + 0.999) > core_reset_cycles)
      core_reset_cycles = $rtoi(45.0 / period_ns + 0.999);
    u_reg.ack_limit = $rtoi(6.0 * period_ns / 10.0 + 0.999) + 4;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    reg_phase_ps = 1000 + urange(0, 7999);
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    quiet = 1;
    reset_window = 1;
    fork
      forever begin
        #(clk_high_ps / 1000.0) clk = 1;
        #(clk_low_ps / 1000.0) clk = 0;
      end
      begin
        #(reg_phase_ps / 1000.0);
        forever begin
          #5.0 reg_clk = 1;
          #5.0 reg_clk = 0;
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle == watch_base + watchdog) begin
      foreach (res[i]) begin
        if (!res[i].done && !res[i].voided) begin
          $display("watchdog: first open RE is slot %0d RE %0d (tag %0d), %0d of its beats seen, keeper at slot %0d",
                   res[i].slot_seq, res[i].number, res[i].tag, res[i].next_user, keeper_slot);
          break;
        end
      end
      for (int k = 0; k < clusters; k++)
        $display("watchdog: link %0d has %0d Gram and %0d matched-filter beats queued, valid %0d ready %0d",
                 k, gram_q[k].size(), mf_q[k].size(), lnk_valid[k], lnk_ready[k]);
      fail($sformatf("watchdog: %0d REs still outstanding (rst_n %b, reg_rst_n %b)", outstanding, rst_n, reg_rst_n));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // register addresses
  function automatic logic [11:0] user_addr(int bank, int user);
    return 12'(32'h100 + 32'h80 * bank + 4 * user);
  endfunction

  function automatic logic [11:0] re_count_addr(int bank);
    return 12'(32'h140 + 32'h80 * bank);
  endfunction

  function automatic logic [11:0] commit_addr(int bank);
    return 12'(32'h144 + 32'h80 * bank);
  endfunction

  function automatic logic [11:0] count0_addr(int k);
    return 12'(32'h020 + 8 * k);
  endfunction

  function automatic logic [11:0] count1_addr(int k);
    return 12'(32'h024 + 8 * k);
  endfunction

  function automatic logic [31:0] bank_value(slot_c slot, int index);
    if (index == 8)
      return 32'(slot.re_count);
    return {16'd0, 8'(slot.scale[index]), 6'd0, 2'(slot.order[index])};
  endfunction

  function automatic logic [31:0] bank_reset_value(int index);
    return index == 8 ? RE_COUNT_RESET : USER_RESET;
  endfunction

  function automatic logic [11:0] bank_addr(int bank, int index);
    return index == 8 ? re_count_addr(bank) : user_addr(bank, index);
  endfunction

  // bank keeper: loads and commits each slot's bank once its previous slot has drained
  bit keeper_on;
  bit keeper_busy;
  bit keeper_started;
  int keeper_slot;
  int keeper_hold = -1;
  bit commit_tried;
  logic [31:0] shadow [2][9];
  bit shadow_ok [2];

  task automatic shadow_reset();
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < bank_registers; r++)
        shadow[b][r] = bank_reset_value(r);
      shadow_ok[b] = 1;
    end
  endtask

  task automatic load_bank(slot_c slot, output bit ok);
    logic [31:0] value;
    int b;
    b = slot.seq % 2;
    ok = 1;
    for (int r = 0; r < 9 && ok; r++) begin
      if (!shadow_ok[b]) begin
        u_reg.access(0, bank_addr(b, r), '0, value, ok);
        if (ok)
          shadow[b][r] = value;
      end
      if (ok && shadow[b][r] != bank_value(slot, r)) begin
        u_reg.access(1, bank_addr(b, r), bank_value(slot, r), value, ok);
        if (ok)
          shadow[b][r] = bank_value(slot, r);
      end
    end
    if (ok)
      shadow_ok[b] = 1;
    else
      shadow_ok[b] = 0;
  endtask

  task automatic keeper();
    logic [31:0] value;
    bit ok;
    int b;
    forever begin
      if (!keeper_on || keeper_slot >= slots.size() || keeper_slot == keeper_hold) begin
        keeper_busy = 0;
        @(posedge clk);
      end
      else begin
        keeper_busy = 1;
        b = keeper_slot % 2;
        u_reg.access(0, commit_addr(b), '0, value, ok);
        if (ok && value[0] && commit_tried) begin
          keeper_slot++;
          commit_tried = 0;
        end
        else if (ok && value[0]) begin
          keeper_busy = 0;
          repeat (40) @(posedge clk);
        end
        else if (ok) begin
          load_bank(slots[keeper_slot], ok);
          if (ok) begin
            commit_tried = 1;
            commit_cycle[keeper_slot] = cycle;
            u_reg.access(1, commit_addr(b), 32'd1, value, ok);
            if (ok) begin
              keeper_slot++;
              commit_tried = 0;
            end
          end
        end
      end
    end
  endtask

  task automatic keeper_pause();
    keeper_on = 0;
    while (keeper_busy || u_reg.busy)
      @(posedge clk);
  endtask

  // resets
  int resume;

  function automatic int next_sync_slot(int k);
    if (shown_valid[k] && shown[k].kind == BEAT_GRAM && shown[k].addr == 0)
      return shown[k].slot_seq;
    foreach (gram_q[k][i]) begin
      if (gram_q[k][i].addr == 0 && !gram_q[k][i].drop)
        return gram_q[k][i].slot_seq;
    end
    return slots.size();
  endfunction

  // the block keeps nothing across a core reset, so expectations restart where the receivers resume
  int reset_first;

  task automatic core_released();
    int first;
    int last;
    clear_counts();
    first = next_sync_slot(0);
    last = first;
    for (int k = 0; k < clusters; k++) begin
      discarding[k] = 1;
      skip_other[k] = 0;
      if (next_sync_slot(k) < first)
        first = next_sync_slot(k);
      if (next_sync_slot(k) > last)
        last = next_sync_slot(k);
    end
    discard_exact = first == last;
    resume = last;
    reset_first = first;
    void_before(last);
    commit_tried = 0;
    shadow_reset();
  endtask

  // a slot between the receivers' resume points is dropped with no beats and no count
  task automatic settle_after_reset();
    wait_resynced();
    keeper_slot = resume;
    keeper_on = 1;
  endtask

  // quiet ports are checked from the fifth cycle of a core reset to the second after it
  task automatic quiet_window(int length);
    reset_window = 1;
    fork
      begin
        #40;
        if (!rst_n)
          u_reg.ack_blocked = 1;
      end
      begin
        repeat (5) @(posedge clk);
        quiet = 1;
      end
    join_none
    repeat (length) @(posedge clk);
  endtask

  task automatic quiet_end();
    fork
      begin
        repeat (2) @(posedge clk);
        quiet = 0;
        @(posedge clk);
        reset_window = 0;
      end
    join_none
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 0;
    quiet_window(length);
    rst_n <= 1;
    u_reg.ack_blocked = 0;
    core_released();
    quiet_end();
  endtask

  // both resets from time zero, each held for its minimum length
  task automatic power_on();
    shadow_reset();
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    repeat (core_reset_cycles) @(posedge clk);
    @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1;
    @(posedge clk);
    rst_n <= 1;
    for (int k = 0; k < clusters; k++)
      discarding[k] = 1;
    repeat (2) @(posedge clk);
    quiet = 0;
    @(posedge clk);
    reset_window = 0;
  endtask

  // checks
  task automatic check_counters();
    u_reg.expect_read(ADDR_LOST_RE, 32'(exp_lost_re), 32'hFFFF);
    u_reg.expect_read(ADDR_LOST_SLOT, 32'(exp_lost_slot), 32'hFFFF);
    u_reg.expect_read(ADDR_CFG_REJECT, 32'(exp_reject), 32'hFFFF);
    for (int k = 0; k < clusters; k++) begin
      u_reg.expect_read(count0_addr(k), {16'(exp_discard[k]), 16'(exp_corrupt[k])},
                        discard_exact || discard_known[k] ? 32'hFFFF_FFFF : 32'h0000_FFFF);
      u_reg.expect_read(count1_addr(k), 32'(exp_stale[k]), 32'hFFFF);
    end
  endtask

  function automatic bit traffic_left();
    for (int k = 0; k < clusters; k++) begin
      if (gram_q[k].size() > 0 || mf_q[k].size() > 0 || shown_valid[k])
        return 1;
    end
    return outstanding > 0;
  endfunction

  // a run whose ports stop moving ends with a list of what is missing, before the watchdog
  localparam int STALL_CYCLES = 6000;

  function automatic bit stalled();
    if (cycle - last_progress < STALL_CYCLES)
      return 0;
    foreach (res[i]) begin
      if (!res[i].done && !res[i].voided) begin
        fail($sformatf("no port activity for %0d cycles, slot %0d RE %0d (tag %0d) has %0d of its 8 beats",
                       STALL_CYCLES, res[i].slot_seq, res[i].number, res[i].tag, res[i].next_user));
        break;
      end
    end
    for (int k = 0; k < clusters; k++) begin
      if (shown_valid[k])
        fail($sformatf("link %0d holds a beat that is never taken, %0d beats still queued", k,
                       gram_q[k].size() + mf_q[k].size()));
    end
    return 1;
  endfunction

  task automatic drain();
    while (traffic_left()) begin
      @(posedge clk);
      if (stalled())
        return;
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic wait_resynced();
    for (int k = 0; k < clusters; k++) begin
      while (discarding[k])
        @(posedge clk);
    end
    repeat (50) @(posedge clk);
  endtask

  function automatic void queue_slots(int count, int re_count, int gram_after, bit shuffle);
    slot_c slot;
    for (int i = 0; i < count; i++) begin
      slot = new_slot(re_count, gram_after);
      queue_slot(slot, shuffle);
    end
  endfunction

  function automatic void keep_config(int from);
    for (int s = from + 1; s < slots.size(); s++)
      same_config(slots[s], slots[from]);
    foreach (res[i]) begin
      if (!res[i].erased)
        detect(slots[res[i].slot_seq], res[i]);
    end
  endfunction

  task automatic start_traffic();
    keeper_slot = 0;
    keeper_on = 1;
    start_keeper();
  endtask

  // one keeper serves every test of a run
  task automatic start_keeper();
    if (!keeper_started) begin
      keeper_started = 1;
      fork
        keeper();
      join_none
    end
  endtask

  function automatic real steady_cycles_per_re(int skip_head, int skip_tail);
    longint sorted [$];
    int first;
    int last;
    sorted = done_cycle;
    sorted.sort();
    first = skip_head;
    last = sorted.size() - 1 - skip_tail;

    // REs finish in groups of up to eight, so the window spans whole groups
    last = first + 8 * ((last - first) / 8);
    if (last <= first)
      return 0.0;
    return real'(sorted[last] - sorted[first]) / real'(last - first);
  endfunction

  // runs
  task automatic run_workload();
    real re_cycles;
    watchdog = 60000;
    queue_slots(3, 96, 16, 1);
    power_on();
    start_traffic();
    drain();
    check_counters();
    re_cycles = steady_cycles_per_re(16, 9);
    $display("workload: %0d REs, steady state %0.2f cycles per RE", done_cycle.size(), re_cycles);
    $display("FIGURE re_cycles %0.2f", re_cycles);
    $display("FIGURE lanes %0d", mud_pkg::LANES);
  endtask

  task automatic run_paced(bit with_lead);
    int re_count;
    watchdog = 40000;
    pace = 112 / mud_pkg::LANES;
    gram_first = 0;
    re_count = 20;
    for (int s = 0; s < 3; s++)
      void'(new_slot(re_count, with_lead ? 16 : re_count));
    for (int s = 1; s < 3; s++)
      same_config(slots[s], slots[0]);
    if (!with_lead)
      lead = 0;
    if (with_lead)
      latency_limit = 896 / mud_pkg::LANES + 40;
    power_on();

    // Both banks are loaded and committed before the links start, as software
    // does at start-up. REs wait for their bank's commit, so a bank loaded
    // alongside its Gram would show up as latency.
    for (int s = 0; s < 2; s++) begin
      load_bank_now(slots[s]);
      u_reg.write(commit_addr(s), 32'd1);
    end
    for (int s = 0; s < 3; s++)
      queue_slot(slots[s], 0);
    keeper_slot = 2;
    keeper_on = 1;
    start_keeper();
    drain();
    check_counters();
    if (with_lead) begin
      if (latency_count == 0)
        fail("no RE completed, so no latency was measured");
      $display("latency: largest %0d cycles over %0d REs, budget %0d", latency_max, latency_count,
               896 / mud_pkg::LANES + 40);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    else begin
      $display("nolead: largest latency %0d cycles over %0d REs without the Gram lead (budget %0d)",
               latency_max, latency_count, 896 / mud_pkg::LANES + 40);
    end
  endtask

  task automatic run_loop();
    int index;
    re_c re;
    longint spacing;
    longint worst;
    longint alone;
    watchdog = 20000;
    queue_slots(1, 3, 16, 0);
    for (int n = 1; n < 3; n++) begin
      for (int k = 0; k < clusters; k++) begin
        index = find_mf(k, 0, n, BEAT_LOW);
        mf_q[k][index].not_before = 2000 * n;
      end
    end

    // RE 0 is sent again on every link once it has finished. Its entry is free
    // by then and no receiver has held a word yet, so only the order check drops it.
    for (int k = 0; k < clusters; k++) begin
      index = find_mf(k, 0, 1, BEAT_LOW);
      mf_q[k].insert(index, mf_q[k][find_mf(k, 0, 0, BEAT_HIGH)]);
      mf_q[k].insert(index, mf_q[k][find_mf(k, 0, 0, BEAT_LOW)]);
      mf_q[k][index].stale = 1;
      mf_q[k][index + 1].stale = 1;
      mf_q[k][index].not_before = 64'h7FFF_FFFF_FFFF;
    end
    power_on();
    start_traffic();
    fork
      release_repeat();
    join_none
    drain();
    keeper_pause();
    check_counters();
    worst = 0;
    alone = 0;
    for (int n = 0; n < 3; n++) begin
      re = find_re(0, n);
      for (int u = 1; u < users; u++) begin
        spacing = re.user_cycle[u] - re.user_cycle[u-1];
        if (spacing > worst)
          worst = spacing;
      end
      if (re.user_cycle[7] - re.last_in_cycle > alone)
        alone = re.user_cycle[7] - re.last_in_cycle;
      $display("loop: RE %0d alone, last input to last llr %0d cycles, user beats %0d cycles apart",
               n, re.user_cycle[7] - re.last_in_cycle, (re.user_cycle[7] - re.user_cycle[0]) / 7);
    end
    $display("FIGURE loop_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("per-user loop of %0d cycles seen between final estimates, limit 16", worst));
    if (worst < 12)
      fail($sformatf("final estimates %0d cycles apart, shorter than the 12-cycle loop", worst));
  endtask

  task automatic release_repeat();
    re_c first;
    first = find_re(0, 0);
    while (!first.done)
      @(posedge clk);
    repeat (50) @(posedge clk);
    for (int k = 0; k < clusters; k++) begin
      foreach (mf_q[k][i]) begin
        if (mf_q[k][i].stale)
          mf_q[k][i].not_before = 0;
      end
    end
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] pattern;
    watchdog = 60000;
    void'(new_slot(16, 16));
    void'(new_slot(16, 16));

    // a transfer held while the core is in reset is carried out after it
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1;
    u_reg.ack_blocked = 1;
    fork
      begin
        u_reg.read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID read across the core reset gave %h", value));
        if (!rst_n)
          fail("transfer completed while the core was in reset");
      end
      begin
        repeat (60) @(posedge clk);
        u_reg.ack_blocked = 0;
        @(posedge clk);
        rst_n <= 1;
        for (int k = 0; k < clusters; k++)
          discarding[k] = 1;
        repeat (2) @(posedge clk);
        quiet = 0;
        @(posedge clk);
        reset_window = 0;
      end
    join

    // reset values and read-only registers
    u_reg.expect_read(ADDR_ID, ID_VALUE, '1);
    u_reg.expect_read(ADDR_STATUS, 32'h0, 32'h3F);
    check_counters();
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < bank_registers; r++)
        u_reg.expect_read(bank_addr(b, r), bank_reset_value(r), '1);
      u_reg.expect_read(commit_addr(b), 32'h0, 32'h1);
    end
    u_reg.write(12'h014, 32'hFFFF_FFFF);
    u_reg.write(ADDR_ID, 32'h0);
    u_reg.write(ADDR_LOST_RE, 32'h1234);
    u_reg.expect_read(ADDR_ID, ID_VALUE, '1);
    u_reg.expect_read(ADDR_LOST_RE, 32'h0, '1);
    u_reg.expect_read(12'h014, 32'h0, '1);
    u_reg.expect_read(12'h018, 32'h0, '1);
    u_reg.expect_read(12'h040, 32'h0, '1);
    u_reg.expect_read(12'h0FC, 32'h0, '1);
    u_reg.expect_read(12'h120, 32'h0, '1);
    u_reg.expect_read(12'h148, 32'h0, '1);
    u_reg.expect_read(12'h1A0, 32'h0, '1);
    u_reg.expect_read(12'h200, 32'h0, '1);
    u_reg.expect_read(12'hFFC, 32'h0, '1);

    // every bank register takes its fields
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < bank_registers; r++) begin
        pattern = r == 8 ? 32'(urange(1, 8064)) : 32'($urandom);
        u_reg.write(bank_addr(b, r), pattern);
        u_reg.expect_read(bank_addr(b, r), pattern, r == 8 ? 32'h1FFF : 32'hFF03);
        shadow[b][r] = pattern & (r == 8 ? 32'h1FFF : 32'hFF03);
      end
    end

    // writes to a committed bank are rejected and counted
    load_bank_now(slots[0]);
    u_reg.write(commit_addr(0), 32'd1);
    u_reg.expect_read(commit_addr(0), 32'd1, 32'h1);
    u_reg.expect_read(ADDR_STATUS, 32'h08, 32'h18);
    u_reg.write(user_addr(0, 3), bank_value(slots[0], 3) ^ 32'h0000_0101);
    u_reg.write(re_count_addr(0), 32'd99);
    u_reg.write(user_addr(0, 5), bank_value(slots[0], 5) ^ 32'h0000_0202);
    exp_reject = 3;
    u_reg.expect_read(user_addr(0, 3), bank_value(slots[0], 3), 32'hFF03);
    u_reg.expect_read(re_count_addr(0), bank_value(slots[0], 8), 32'h1FFF);
    u_reg.expect_read(user_addr(0, 5), bank_value(slots[0], 5), 32'hFF03);
    u_reg.expect_read(commit_addr(0), 32'd1, 32'h1);
    u_reg.expect_read(ADDR_CFG_REJECT, 32'd3, 32'hFFFF);

    // a zero written to an uncommitted bank's commit bit changes nothing
    u_reg.write(commit_addr(1), 32'd0);
    u_reg.expect_read(commit_addr(1), 32'd0, 32'h1);
    u_reg.expect_read(ADDR_CFG_REJECT, 32'd3, 32'hFFFF);

    // traffic with reads alongside
    queue_slot(slots[0], 0);
    queue_slot(slots[1], 0);
    keeper_slot = 1;
    keeper_on = 1;
    start_keeper();
    while (traffic_left()) begin
      u_reg.expect_read(ADDR_ID, ID_VALUE, '1);
      u_reg.read(ADDR_STATUS, value);
      if (value[0] !== 1'b1 && cycle > 2000)
        fail($sformatf("STATUS %h: receivers not aligned during traffic", value));
      u_reg.expect_read(ADDR_LOST_RE, 32'h0, '1);
      u_reg.expect_read(count0_addr(urange(0, 3)), 32'h0, '1);
    end
    repeat (200) @(posedge clk);
    keeper_pause();
    check_counters();
    u_reg.expect_read(commit_addr(0), 32'd0, 32'h1);
    u_reg.expect_read(commit_addr(1), 32'd0, 32'h1);
    u_reg.expect_read(ADDR_STATUS, 32'h01, 32'h39);

    // a core reset alone, then an access in the first register cycle after it
    core_reset(core_reset_cycles);
    u_reg.read(ADDR_CFG_REJECT, value);
    if (value[15:0] !== 16'd0)
      fail($sformatf("CFG_REJECT %h after a core reset", value));
    for (int b = 0; b < 2; b++) begin
      u_reg.expect_read(commit_addr(b), 32'h0, 32'h1);
      u_reg.expect_read(re_count_addr(b), RE_COUNT_RESET, 32'h1FFF);
    end
    check_counters();

    // a register-port reset alone keeps every register, then an access at release
    u_reg.write(commit_addr(1), 32'd1);
    u_reg.write(user_addr(1, 0), 32'h0000_2201);
    exp_reject = 1;
    @(posedge reg_clk);
    #0.5;
    reg_rst_n = 0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1;
    u_reg.access_at_release(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read at register reset release gave %h", value));
    u_reg.expect_read(ADDR_CFG_REJECT, 32'd1, 32'hFFFF);
    u_reg.expect_read(commit_addr(1), 32'd1, 32'h1);
    u_reg.expect_read(user_addr(1, 0), USER_RESET, 32'hFF03);
  endtask

  task automatic load_bank_now(slot_c slot);
    bit ok;
    shadow_ok[slot.seq % 2] = 1;
    load_bank(slot, ok);
    if (!ok)
      fail("bank load cut by reset");
  endtask

  task automatic run_reset_core();
    int index;
    watchdog = 90000;
    pace = 112 / mud_pkg::LANES;
    gram_first = 0;
    gram_skew = '{0, 6, 120, 130};
    queue_slots(11, 32, 16, 0);
    slots[6].gram_after = 32;
    slots[8].gram_after = 32;
    slots[9].gram_after = 32;
    keep_config(0);
    power_on();
    start_traffic();

    // early in slot 1, so that words of slot 1 follow the Gram word 0 of slot 2
    while (mf_sent[0][1] < 8)
      @(posedge clk);
    reset_and_check("early in slot 1");

    // between the two beats of a word on link 2, with slot 6 sent after the last word of slot 5
    index = find_mf(2, 4, 26, BEAT_LOW);
    mf_q[2][index].gap = 40;
    while (!(low_accept_re[2] >= 0 && res[low_accept_re[2]].slot_seq == 4 && res[low_accept_re[2]].number == 26))
      @(posedge clk);
    reset_and_check("inside a word of slot 4");

    // between the links' first Gram beats of slot 8
    while (gram_left[8][0] == 192)
      @(posedge clk);
    reset_and_check("between the first Gram beats of slot 8");
    if (discard_exact)
      fail("skewed reset: the links did not straddle the first Gram beat");
    drain();
    keeper_pause();
    check_counters();
  endtask

  task automatic reset_and_check(string where);
    keeper_pause();
    core_reset(core_reset_cycles);
    first_access_after_core_reset();
    settle_after_reset();
    wait_slot_done(resume);
    keeper_pause();
    check_counters();
    keeper_on = 1;
    $display("%s: core reset %s, receivers resumed at slots %0d to %0d, %0d slot(s) erased",
             test, where, reset_first, resume, exp_lost_slot);
  endtask

  task automatic wait_slot_done(int slot_seq);
    bit open;
    open = 1;
    while (open) begin
      @(posedge clk);
      if (stalled())
        return;
      open = 0;
      foreach (res[i]) begin
        if (res[i].slot_seq == slot_seq && !res[i].done && !res[i].voided)
          open = 1;
      end
    end
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] value;
    @(posedge reg_clk);
    u_reg.read(ADDR_LOST_RE, value);
    if (value[15:0] !== 16'd0)
      fail($sformatf("LOST_RE %h right after a core reset", value));
    for (int b = 0; b < 2; b++)
      u_reg.expect_read(commit_addr(b), 32'd0, 32'h1);
  endtask

  // measure one transfer in register cycles
  int transfer_cycles;

  task automatic measure_transfer();
    logic [31:0] value;
    int count;
    count = 0;
    fork
      u_reg.read(ADDR_ID, value);
      begin
        @(posedge reg_clk);
        while (u_reg.busy) begin
          count++;
          @(posedge reg_clk);
        end
      end
    join
    transfer_cycles = count;
  endtask

  // reg_rst_n asserted a given number of register cycles after the request rises
  task automatic cut_transfer(bit write, logic [11:0] address, logic [31:0] wdata, int at);
    logic [31:0] value;
    bit ok;
    bit resume_keeper;
    resume_keeper = keeper_on;
    keeper_pause();
    fork
      u_reg.access(write, address, wdata, value, ok);
      begin
        while (!reg_req)
          @(negedge reg_clk);
        repeat (at) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #0.5;
      end
    join
    reg_rst_n = 1;
    u_reg.access_at_release(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read at register reset release gave %h (cut at cycle %0d)", value, at));
    keeper_on = resume_keeper;
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    watchdog = 80000;
    pace = 112 / mud_pkg::LANES;
    gram_first = 0;
    queue_slots(3, 32, 16, 0);
    power_on();
    measure_transfer();
    $display("reset_reg: a read takes %0d register cycles", transfer_cycles);
    start_traffic();

    // cuts during traffic, reads and ignored writes, while the keeper runs
    for (int at = 0; at <= transfer_cycles + 1; at++) begin
      repeat (urange(20, 200)) @(posedge clk);
      cut_transfer(bit'(at % 2), at % 2 == 1 ? 12'h018 : ADDR_STATUS, 32'hDEAD_BEEF, at);
    end
    drain();
    keeper_pause();
    check_counters();

    // a write cut at each cycle leaves the old or the new value
    old_value = 32'h0000_4000;
    for (int at = 0; at <= transfer_cycles + 1; at++) begin
      u_reg.read(user_addr(0, 7), old_value);
      new_value = {16'd0, 8'(at * 17 + 1), 6'd0, 2'(at)};
      cut_transfer(1, user_addr(0, 7), new_value, at);
      u_reg.read(user_addr(0, 7), value);
      if ((value & 32'hFF03) !== (old_value & 32'hFF03) && (value & 32'hFF03) !== new_value)
        fail($sformatf("write cut at cycle %0d left %h, neither %h nor %h", at, value, old_value, new_value));
    end
    for (int b = 0; b < 2; b++)
      u_reg.expect_read(re_count_addr(b), 32'd32, 32'h1FFF);
    check_counters();
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    int length;
    int start;
    watchdog = 90000;
    pace = 112 / mud_pkg::LANES;
    gram_first = 0;
    queue_slots(6, 32, 32, 0);
    keep_config(0);
    power_on();
    start_traffic();
    length = core_reset_cycles;
    if (length < $rtoi(REG_RESET_CYCLES * 10.0 / period_ns) + 2)
      length = $rtoi(REG_RESET_CYCLES * 10.0 / period_ns) + 2;

    for (int round = 0; round < 2; round++) begin
      start = urange(400, 2400) + int'(cycle);
      while (cycle < start)
        @(posedge clk);
      keeper_pause();

      // a transfer in flight at a random phase
      fork
        begin
          logic [31:0] unused;
          bit ok;
          u_reg.access(0, ADDR_STATUS, '0, unused, ok);
        end
      join_none
      repeat (urange(0, 60)) @(posedge clk);
      rst_n <= 0;
      reg_rst_n = 0;
      quiet_window(length);
      rst_n <= 1;
      reg_rst_n = 1;
      u_reg.ack_blocked = 0;
      core_released();
      quiet_end();
      u_reg.access_at_release(ADDR_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID read at release of both resets gave %h", value));
      for (int b = 0; b < 2; b++) begin
        u_reg.expect_read(commit_addr(b), 32'd0, 32'h1);
        for (int r = 0; r < bank_registers; r++)
          u_reg.expect_read(bank_addr(b, r), bank_reset_value(r), '1);
      end
      settle_after_reset();
      wait_slot_done(resume);
      keeper_pause();
      check_counters();
      keeper_on = 1;
      $display("reset_both: round %0d, receivers resumed at slots %0d to %0d, %0d slot(s) erased",
               round, reset_first, resume, exp_lost_slot);
    end
    drain();
    keeper_pause();
    check_counters();
  endtask

  task automatic run_errors();
    int index;
    int lagging;
    watchdog = 90000;
    queue_slots(4, 48, 16, 1);

    // slot 0: a corrupt kind field, a lost low half, a lost high half, a stale repeat
    index = find_mf(2, 0, 10, BEAT_LOW);
    mf_q[2][index].data[127:126] = 2'b00;
    mf_q[2][index].corrupt = 1;
    set_erased(find_re(0, 10));
    index = find_mf(1, 0, 14, BEAT_HIGH);
    mf_q[1][index].drop = 1;
    set_erased(find_re(0, 14));
    index = find_mf(0, 0, 18, BEAT_LOW);
    mf_q[0][index].drop = 1;
    set_erased(find_re(0, 18));
    index = find_mf(3, 0, 24, BEAT_LOW);
    mf_q[3].insert(index, mf_q[3][find_mf(3, 0, 22, BEAT_HIGH)]);
    mf_q[3].insert(index, mf_q[3][find_mf(3, 0, 22, BEAT_LOW)]);
    mf_q[3][index].stale = 1;
    mf_q[3][index + 1].stale = 1;

    // link 0 loses the high half of RE 30 and corrupts the low half of RE 31, so
    // RE 31's high half follows a corrupt beat with its own tag and both REs are lost
    index = find_mf(0, 0, 30, BEAT_HIGH);
    mf_q[0][index].drop = 1;
    index = find_mf(0, 0, 31, BEAT_LOW);
    mf_q[0][index].data[127:126] = 2'b00;
    mf_q[0][index].corrupt = 1;
    set_erased(find_re(0, 30));
    set_erased(find_re(0, 31));

    // a corrupt kind field on the other links
    index = find_mf(1, 0, 34, BEAT_HIGH);
    mf_q[1][index].data[127:126] = 2'b00;
    mf_q[1][index].corrupt = 1;
    set_erased(find_re(0, 34));
    index = find_mf(3, 0, 38, BEAT_LOW);
    mf_q[3][index].data[127:126] = 2'b00;
    mf_q[3][index].corrupt = 1;
    set_erased(find_re(0, 38));
    exp_lost_re = 7;

    // slot 1: RE 20 lost on link 1 while link 3 lags behind it
    for (int half = BEAT_LOW; half <= BEAT_HIGH; half++) begin
      index = find_mf(1, 1, 20, half);
      mf_q[1][index].drop = 1;
    end
    set_erased(find_re(1, 20));
    lagging = find_mf(3, 1, 14, BEAT_LOW);
    mf_q[3][lagging].not_before = 64'h7FFF_FFFF_FFFF;
    exp_lost_re += 1;

    // slot 2: one Gram word missing on link 2 erases the slot
    foreach (gram_q[2][i]) begin
      if (gram_q[2][i].slot_seq == 2 && gram_q[2][i].addr == 77)
        gram_q[2][i].drop = 1;
    end
    for (int n = 0; n < 48; n++)
      set_erased(find_re(2, n));
    exp_lost_re += 48;
    exp_lost_slot = 1;

    power_on();
    start_traffic();
    while (!(low_accept_re[1] >= 0 && res[low_accept_re[1]].slot_seq == 1 && res[low_accept_re[1]].number >= 22))
      @(posedge clk);
    repeat (100) @(posedge clk);
    foreach (mf_q[3][i]) begin
      if (mf_q[3][i].not_before == 64'h7FFF_FFFF_FFFF)
        mf_q[3][i].not_before = 0;
    end
    drain();
    keeper_pause();
    check_counters();
  endtask

  task automatic run_backpressure();
    watchdog = 120000;
    idle_pct = 15;
    queue_slots(4, 48, 16, 1);

    // one user changes order at each slot change, with both slots in flight
    slots[0].order[3] = 3;
    slots[1].order[3] = 0;
    slots[2].order[3] = 1;
    slots[3].order[3] = 2;
    foreach (res[i])
      detect(slots[res[i].slot_seq], res[i]);

    // backlog behind the first diagonal pass, then eight REs start at once
    power_on();
    ready_force_low = 1;
    keeper_slot = 1;
    keeper_on = 0;
    for (int k = 0; k < clusters; k++) begin
      while (mf_sent[k][0] < 12)
        @(posedge clk);
    end
    repeat (400) @(posedge clk);
    load_bank_now(slots[0]);
    u_reg.write(commit_addr(0), 32'd1);
    keeper_on = 1;
    start_keeper();
    repeat (2500) @(posedge clk);
    ready_force_low = 0;
    ready_pct = 60;
    ready_hold_max = 400;
    drain();
    keeper_pause();
    check_counters();
  endtask

  // python model vectors
  localparam int VECTOR_BEATS = 16384;
  localparam int VECTOR_EXPECT = 65536;
  localparam logic [43:0] REGS_END = '1;

  logic [127:0] vector_link [4][0:VECTOR_BEATS-1];
  logic [127:0] vector_file [0:VECTOR_BEATS-1];
  logic [95:0] vector_expect [0:VECTOR_EXPECT-1];
  logic [43:0] vector_regs [0:255];
  logic [31:0] vector_meta [0:31];
  re_c vector_res [TAGS][$];

  task automatic run_vectors();
    string cases [5] = '{"basic", "diag", "faults", "modchange", "lostslot"};
    watchdog = 400000;
    for (int c = 0; c < 5; c++)
      run_case(cases[c], c == 0);
  endtask

  task automatic run_case(string name, bit first);
    string folder;
    int fd;
    int beats [4];
    int expected;
    folder = {"tests/cases/", name, "/"};
    fd = $fopen({folder, "meta.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("vectors of case %s are missing", name));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 32; i++)
      vector_meta[i] = '0;
    for (int i = 0; i < 256; i++)
      vector_regs[i] = REGS_END;
    $readmemh({folder, "meta.hex"}, vector_meta);
    $readmemh({folder, "regs.hex"}, vector_regs);
    $readmemh({folder, "expect.hex"}, vector_expect);
    for (int k = 0; k < clusters; k++) begin
      $readmemh($sformatf("%slink%0d.hex", folder, k), vector_file);
      for (int i = 0; i < VECTOR_BEATS; i++)
        vector_link[k][i] = vector_file[i];
    end
    for (int k = 0; k < clusters; k++)
      beats[k] = int'(vector_meta[1 + k]);
    expected = int'(vector_meta[6]);
    $display("vectors: case %s, %0d REs, %0d slots, %0d expected beats", name, vector_meta[5], vector_meta[7], expected);
    if (expected % 8 != 0 || expected > VECTOR_EXPECT || vector_meta[0] > VECTOR_BEATS)
      fail($sformatf("case %s: meta.hex does not fit the bench", name));

    // a fresh block for every case
    if (!first) begin
      @(posedge clk);
      rst_n <= 0;
      reg_rst_n = 0;
      quiet_window($rtoi(REG_RESET_CYCLES * 10.0 / period_ns) + 2);
    end
    vector_config();
    vector_slots(beats);
    vector_expectations(name, expected);
    clear_counts();
    if (first) begin
      power_on();
    end
    else begin
      rst_n <= 1;
      reg_rst_n = 1;
      u_reg.ack_blocked = 0;
      for (int k = 0; k < clusters; k++)
        discarding[k] = 1;
      quiet_end();
    end
    for (int i = 0; i < int'(vector_meta[18]); i++)
      u_reg.write(vector_regs[i][43:32], vector_regs[i][31:0]);
    vector_writes_done = 0;
    fork
      vector_late_writes(int'(vector_meta[18]));
    join_none
    drain();
    while (!vector_writes_done)
      @(posedge clk);
    exp_lost_re = int'(vector_meta[8]);
    exp_lost_slot = int'(vector_meta[9]);
    for (int k = 0; k < clusters; k++) begin
      exp_corrupt[k] = int'(vector_meta[10 + k]);
      exp_stale[k] = int'(vector_meta[14 + k]);
      exp_discard[k] = 0;
    end
    check_counters();
  endtask

  // configuration of each use of a bank, taken at its commit writes
  typedef logic [31:0] bank_words_t [9];
  bank_words_t vector_commits [2][$];

  function automatic void vector_config();
    bank_words_t bank [2];
    int address;
    int b;
    for (b = 0; b < 2; b++) begin
      vector_commits[b].delete();
      for (int r = 0; r < bank_registers; r++)
        bank[b][r] = bank_reset_value(r);
    end
    for (int i = 0; i < 256 && vector_regs[i] !== REGS_END; i++) begin
      address = int'(vector_regs[i][43:32]);
      if (address >= 'h100 && address < 'h200) begin
        b = (address - 'h100) / 'h80;
        if ((address & 'h7F) < 'h20)
          bank[b][(address & 'h1F) / 4] = vector_regs[i][31:0] & 32'hFF03;
        if ((address & 'h7F) == 'h40)
          bank[b][8] = vector_regs[i][31:0] & 32'h1FFF;
        if ((address & 'h7F) == 'h44 && vector_regs[i][0])
          vector_commits[b].push_back(bank[b]);
      end
    end
  endfunction

  // register writes past the first ones wait until their bank is uncommitted
  bit vector_writes_done;

  task automatic vector_late_writes(int first);
    logic [31:0] value;
    int address;
    int b;
    for (int i = first; i < 256 && vector_regs[i] !== REGS_END; i++) begin
      address = int'(vector_regs[i][43:32]);
      if (address >= 'h100 && address < 'h200) begin
        b = (address - 'h100) / 'h80;
        forever begin
          u_reg.read(commit_addr(b), value);
          if (!value[0])
            break;
          repeat (40) @(posedge clk);
        end
      end
      u_reg.write(12'(address), vector_regs[i][31:0]);
    end
    vector_writes_done = 1;
  endtask

  int vector_slot_base;

  // slots and REs rebuilt from the beats, and every beat queued in its own order
  function automatic void vector_slots(int beats [4]);
    logic [127:0] beat;
    slot_c slot;
    re_c re;
    entry_t entry;
    int gram_seq;
    int seq;
    int tag;
    int kind;
    int first_bit;
    int count;
    int address;

    first_bit = 0;
    for (int i = 0; i < beats[0]; i++) begin
      if (vector_link[0][i][127:126] == 2'b01) begin
        first_bit = int'(vector_link[0][i][125]);
        break;
      end
    end
    if (slots.size() % 2 != first_bit) begin
      slot = new;
      slot.seq = slots.size();
      slots.push_back(slot);
    end
    vector_slot_base = slots.size();
    count = int'(vector_meta[7]);
    for (int s = 0; s < count; s++) begin
      slot = new;
      slot.seq = slots.size();
      slot.gram_after = 0;
      for (int u = 0; u < users; u++) begin
        slot.order[u] = 0;
        slot.scale[u] = 64;
      end
      slot.re_count = 0;
      if (s / 2 < vector_commits[s % 2].size()) begin
        for (int u = 0; u < users; u++) begin
          slot.order[u] = int'(vector_commits[s % 2][s / 2][u][1:0]);
          slot.scale[u] = int'(vector_commits[s % 2][s / 2][u][15:8]);
        end
        slot.re_count = int'(vector_commits[s % 2][s / 2][8]);
      end
      slots.push_back(slot);
      gram_complete[slot.seq] = -1;
      for (int k = 0; k < clusters; k++) begin
        gram_open[k][slot.seq] = -1;
        gram_left[slot.seq][k] = 0;
      end
    end
    for (int t = 0; t < TAGS; t++)
      vector_res[t].delete();

    for (int k = 0; k < clusters; k++) begin
      gram_seq = -1;
      for (int i = 0; i < beats[k]; i++) begin
        beat = vector_link[k][i];
        kind = int'(beat[127:126]);
        tag = int'(beat[125:112]);
        seq = -1;
        if (kind == 1) begin
          if (gram_seq < 0)
            gram_seq = vector_slot_base;
          else if (beat[125] != gram_seq[0])
            gram_seq++;
          if (gram_seq >= slots.size()) begin
            fail("vectors: more Gram slots on a link than meta.hex gives");
            return;
          end
          seq = gram_seq;
          address = int'(beat[119:112]);
          if (address < 192) begin
            for (int e = 0; e < entries; e++)
              slots[seq].gram[k][address / 16][(address % 16) / 2][4 * (address % 2) + e] = beat[24*e +: 24];
          end
          gram_left[seq][k]++;
          entry = new_entry(beat, seq, BEAT_GRAM, address, -1);
        end
        else if (kind >= 2) begin
          seq = gram_seq < 0 || beat[125] == gram_seq[0] ? gram_seq : gram_seq - 1;
          re = vector_word(seq, tag);
          if (re != null) begin
            if (kind == 2)
              re.group = int'(beat[99:96]);
            for (int e = 0; e < entries; e++)
              re.y[k][4 * (kind - 2) + e] = beat[24*e +: 24];
          end
          entry = new_entry(beat, seq, kind == 2 ? BEAT_LOW : BEAT_HIGH, 0, -1);
        end
        else begin
          entry = new_entry(beat, -1, BEAT_JUNK, 0, -1);
        end
        mf_q[k].push_back(entry);
      end
    end
    for (int s = vector_slot_base; s < slots.size(); s++) begin
      if (gram_left[s][0] + gram_left[s][1] + gram_left[s][2] + gram_left[s][3] == 0)
        gram_complete[s] = 0;
    end
  endfunction

  // the RE that a link's word belongs to, made on first sight
  function automatic re_c vector_word(int seq, int tag);
    re_c re;
    if (seq < 0)
      return null;
    foreach (vector_res[tag][i]) begin
      if (vector_res[tag][i].slot_seq == seq)
        return vector_res[tag][i];
    end
    re = new;
    re.slot_seq = seq;
    re.tag = tag;
    re.number = tag % 8192;
    re.group = 0;
    for (int c = 0; c < clusters; c++) begin
      for (int u = 0; u < users; u++)
        re.y[c][u] = 'x;
    end
    vector_res[tag].push_back(re);
    return re;
  endfunction

  // expected beats in RE order; REs that arrived whole are also recomputed by the golden model
  function automatic void vector_expectations(string name, int expected);
    re_c re;
    re_c source;
    int tag;
    int checked;
    int differ;
    checked = 0;
    differ = 0;
    for (int i = 0; i < expected; i += 8) begin
      re = new;
      tag = int'(vector_expect[i][77:64]);
      re.tag = tag;
      re.slot_seq = -1;
      re.erased = vector_expect[i][81];
      for (int u = 0; u < users; u++)
        re.beat[u] = vector_expect[i + u];
      source = vector_res[tag].size() > 0 ? vector_res[tag].pop_front() : null;
      if (source != null) begin
        re.slot_seq = source.slot_seq;
        re.number = source.number;
      end
      if (!re.erased && source == null) begin
        fail($sformatf("case %s: expected RE tag %0d has no matched-filter word on the links", name, tag));
      end
      else if (!re.erased) begin
        source.erased = 0;
        detect(slots[source.slot_seq], source);
        checked++;
        for (int u = 0; u < users; u++) begin
          if (source.beat[u] !== re.beat[u]) begin
            differ++;
            fail($sformatf("case %s: golden model gives %h, python model %h (tag %0d user %0d)",
                           name, source.beat[u], re.beat[u], tag, u));
          end
        end
      end
      res.push_back(re);
      pending[tag].push_back(re);
      outstanding++;
    end
    $display("vectors: case %s, golden model checked on %0d REs, %0d beats differ", name, checked, differ);
  endfunction

  // directed cases of broken link traffic
  localparam longint HELD = 64'h7FFF_FFFF_FFFF;

  function automatic int gram_word(int k, int slot_seq, int addr);
    foreach (gram_q[k][i]) begin
      if (gram_q[k][i].slot_seq == slot_seq && gram_q[k][i].addr == addr)
        return i;
    end
    return -1;
  endfunction

  // a slot shorter than 16 REs lets the next slot's Gram follow its last RE
  function automatic void short_slots(int counts []);
    slot_c slot;
    for (int s = 0; s < counts.size(); s++) begin
      slot = new_slot(counts[s], s == 0 || counts[s - 1] >= 16 ? 16 : counts[s - 1]);
      queue_slot(slot, 1);
    end
  endfunction

  function automatic void withhold_slot(int k, int slot_seq);
    foreach (mf_q[k][i]) begin
      if (mf_q[k][i].slot_seq == slot_seq)
        mf_q[k][i].drop = 1;
    end
    foreach (res[i]) begin
      if (res[i].slot_seq == slot_seq && !res[i].erased) begin
        set_erased(res[i]);
        exp_lost_re++;
      end
    end
  endfunction

  function automatic void set_group(int k, int slot_seq, int number, int group);
    int index;
    index = find_mf(k, slot_seq, number, BEAT_LOW);
    mf_q[k][index].data[99:96] = 4'(group);
  endfunction

  task automatic run_resume_split();
    watchdog = 30000;
    pace = 112 / mud_pkg::LANES;
    gram_first = 0;
    queue_slots(9, 20, 16, 0);
    power_on();
    start_traffic();
    resume_apart(1, 4'b0010);
    wait_slot_done(3);
    resume_apart(5, 4'b1001);
    drain();
    keeper_pause();
    check_counters();
  endtask

  // The links in early hold valid low before the slot's Gram word 0 while the
  // others take it, and all send on once the core reset ends. The early links
  // resume a slot ahead of the others, and that slot gives no beats or counts.
  // Their discard count is left unchecked, because which of the dropped slot's
  // beats it takes is not stated.
  task automatic resume_apart(int slot_seq, logic [3:0] early);
    bit ready_to_cut;
    for (int k = 0; k < clusters; k++) begin
      if (early[k])
        gram_q[k][gram_word(k, slot_seq, 0)].not_before = HELD;
    end
    ready_to_cut = 0;
    while (!ready_to_cut) begin
      @(posedge clk);
      ready_to_cut = 1;
      for (int k = 0; k < clusters; k++) begin
        if (!early[k] && gram_left[slot_seq][k] > 188)
          ready_to_cut = 0;
        if (early[k] && (shown_valid[k] || (mf_q[k].size() > 0 && mf_q[k][0].slot_seq < slot_seq)))
          ready_to_cut = 0;
      end
    end
    keeper_pause();
    core_reset(core_reset_cycles);
    for (int k = 0; k < clusters; k++) begin
      discard_known[k] = next_sync_slot(k) == resume;
      if (early[k])
        gram_q[k][gram_word(k, slot_seq, 0)].not_before = 0;
    end
    if (reset_first != slot_seq || resume != slot_seq + 1)
      fail($sformatf("resume_split: receivers resume at slots %0d to %0d, not %0d to %0d",
                     reset_first, resume, slot_seq, slot_seq + 1));
    first_access_after_core_reset();
    settle_after_reset();
    wait_slot_done(resume);
    keeper_pause();
    check_counters();
    keeper_on = 1;
    $display("resume_split: links %b resumed at slot %0d and the others at slot %0d, which was detected",
             early, slot_seq, resume);
  endtask

  // a lost slot whose bank is committed long after its first matched-filter beat
  task automatic run_late_commit();
    int counts [5] = '{20, 24, 40, 30, 20};
    int link;
    int address;
    int delay;
    watchdog = 25000;
    for (int s = 0; s < 5; s++)
      void'(new_slot(counts[s], 16));

    // slot 4 takes bank 0 after the lost slot with orders and scales of its own
    for (int u = 0; u < users; u++) begin
      slots[4].order[u] = (slots[2].order[u] + 1) % 4;
      slots[4].scale[u] = slots[2].scale[u] % 255 + 1;
    end
    for (int s = 0; s < 5; s++)
      queue_slot(slots[s], 1);

    // slot 2 misses one Gram word on one link
    link = urange(0, 3);
    address = urange(1, 191);
    gram_q[link][gram_word(link, 2, address)].drop = 1;
    foreach (res[i]) begin
      if (res[i].slot_seq == 2)
        set_erased(res[i]);
    end
    exp_lost_re = 40;
    exp_lost_slot = 1;

    // bank 0 is loaded and committed 200 to 2000 cycles after slot 2's first word on every link
    power_on();
    keeper_hold = 2;
    start_traffic();
    for (int k = 0; k < clusters; k++) begin
      while (mf_sent[k][2] == 0)
        @(posedge clk);
    end
    delay = urange(200, 2000);
    repeat (delay) @(posedge clk);
    keeper_hold = -1;
    drain();
    keeper_pause();
    check_counters();
    foreach (res[i]) begin
      if (res[i].slot_seq == 2 && res[i].done && res[i].user_cycle[0] <= commit_cycle[2]) begin
        fail($sformatf("late_commit: slot 2 RE %0d erased at cycle %0d, before its bank's commit at cycle %0d",
                       res[i].number, res[i].user_cycle[0], commit_cycle[2]));
        break;
      end
    end
    for (int b = 0; b < 2; b++)
      u_reg.expect_read(commit_addr(b), 32'd0, 32'h1);
    $display("late_commit: Gram word %0d of slot 2 missing on link %0d, bank 0 loaded %0d cycles after the slot's first words",
             address, link, delay);
  endtask

  // after the power-up reset link 1 sends slot 0's Gram and none of its words
  task automatic run_silent_first();
    int counts [4];
    watchdog = 15000;
    for (int s = 0; s < 4; s++)
      counts[s] = urange(1, 20);
    short_slots(counts);
    withhold_slot(1, 0);
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
    $display("silent_first: slots of %0d, %0d, %0d and %0d REs", counts[0], counts[1], counts[2], counts[3]);
  endtask

  // slots of one RE and then of 20, each with a slot that one link leaves out
  task automatic run_silent_slot();
    int counts [9] = '{1, 1, 1, 1, 1, 1, 20, 20, 20};
    watchdog = 20000;
    short_slots(counts);
    withhold_slot(2, 2);
    withhold_slot(3, 7);
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
  endtask

  // Link 1 skips 128 REs, and its next word lands in the buffer entry of the
  // first skipped RE while link 3 still holds that RE back.
  task automatic run_far_word();
    int first;
    re_c far;
    watchdog = 30000;
    queue_slots(1, 320, 16, 1);
    first = urange(1, 40);
    for (int n = first; n < first + 128; n++) begin
      mf_q[1][find_mf(1, 0, n, BEAT_LOW)].drop = 1;
      mf_q[1][find_mf(1, 0, n, BEAT_HIGH)].drop = 1;
      set_erased(find_re(0, n));
    end
    exp_lost_re = 128;
    mf_q[3][find_mf(3, 0, first, BEAT_LOW)].not_before = HELD;
    power_on();
    start_traffic();
    far = find_re(0, first + 128);
    while (far.last_in_cycle == 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
    mf_q[3][find_mf(3, 0, first, BEAT_LOW)].not_before = 0;
    drain();
    keeper_pause();
    check_counters();
    $display("far_word: REs %0d to %0d skipped on link 1", first, first + 127);
  endtask

  // groups that differ between links or lie outside 0 to 11
  task automatic run_group_mismatch();
    re_c re;
    watchdog = 12000;
    queue_slots(2, 24, 16, 1);
    re = find_re(0, 5);
    set_group(2, 0, 5, (re.group + urange(1, 11)) % 12);
    set_erased(re);
    set_group(0, 0, 9, urange(12, 15));
    set_erased(find_re(0, 9));
    for (int k = 0; k < clusters; k++)
      set_group(k, 0, 13, 14);
    set_erased(find_re(0, 13));
    set_group(3, 1, 3, 15);
    set_erased(find_re(1, 3));
    re = find_re(1, 8);
    set_group(1, 1, 8, (re.group + urange(1, 11)) % 12);
    set_erased(re);
    exp_lost_re = 5;
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
  endtask

  // A Gram word of slot 0 is sent twice on one link, first with other
  // content, so the link sends 193 beats for the slot's 192 addresses.
  task automatic run_gram_repeat();
    int link;
    int group;
    int user;
    int address;
    int index;
    entry_t real_word;
    entry_t early_word;
    watchdog = 15000;
    queue_slots(3, 24, 16, 1);
    link = urange(0, 3);
    group = find_re(0, 0).group;
    user = urange(1, 7);
    address = 16 * group + 2 * user + user / 4;
    index = gram_word(link, 0, address);
    real_word = gram_q[link][index];
    gram_q[link].delete(index);
    early_word = real_word;
    for (int e = 0; e < entries; e++) begin
      early_word.data[24*e +: 24] = pack(re_part(real_word.data[24*e +: 24]) + 301,
                                         im_part(real_word.data[24*e +: 24]) - 77);
    end
    gram_q[link].insert(1, early_word);
    gram_q[link].insert(3, real_word);
    gram_left[0][link]++;
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
    $display("gram_repeat: word %0d of slot 0 sent twice on link %0d", address, link);
  endtask

  // link 0 sends a word numbered 20 after the last RE of slots of 18
  task automatic run_beyond_count();
    int index;
    logic [127:0] data;
    watchdog = 15000;
    queue_slots(4, 18, 16, 1);
    for (int s = 0; s < 2; s++) begin
      index = find_mf(0, s, 17, BEAT_HIGH);
      for (int half = 0; half < 2; half++) begin
        data = {2'(2 + half), 1'(s), 13'd20, 16'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
        if (half == 0)
          data[99:96] = 4'(urange(0, 11));
        mf_q[0].insert(index + 1 + half, new_entry(data, s, half == 0 ? BEAT_LOW : BEAT_HIGH, 0, -1));
      end
    end
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
  endtask

  // Every link sends more words of a slot, numbered on from its RE count,
  // held until released, so that they come after the slot has ended.
  function automatic void queue_late_words(int slot_seq, int count);
    int index;
    logic [127:0] data;
    for (int k = 0; k < clusters; k++) begin
      index = find_mf(k, slot_seq, slots[slot_seq].re_count - 1, BEAT_HIGH) + 1;
      for (int n = slots[slot_seq].re_count; n < slots[slot_seq].re_count + count; n++) begin
        for (int half = 0; half < 2; half++) begin
          data = {2'(2 + half), 1'(slot_seq), 13'(n), 16'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
          if (half == 0)
            data[99:96] = 4'(urange(0, 11));
          mf_q[k].insert(index, new_entry(data, slot_seq, half == 0 ? BEAT_LOW : BEAT_HIGH, 0, -1));
          index++;
        end
      end
      mf_q[k][index - 2 * count].not_before = HELD;
    end
  endfunction

  // REs of a slot whose LLR beats have all left, and the cycle of the last beat
  function automatic int finished_res(int slot_seq, output longint last);
    int count;
    count = 0;
    last = 0;
    foreach (res[i]) begin
      if (res[i].slot_seq == slot_seq && res[i].done) begin
        count++;
        if (res[i].user_cycle[7] > last)
          last = res[i].user_cycle[7];
      end
    end
    return count;
  endfunction

  // a hang ends the wait and is left to drain, which reports it
  task automatic wait_finished(int slot_seq, int count, output longint last, output bit ok);
    ok = 1;
    while (finished_res(slot_seq, last) < count) begin
      @(negedge clk);
      if (cycle - last_progress >= STALL_CYCLES) begin
        ok = 0;
        return;
      end
    end
  endtask

  function automatic void release_held(int k, int slot_seq, longint start);
    foreach (mf_q[k][i]) begin
      if (mf_q[k][i].slot_seq == slot_seq && mf_q[k][i].not_before == HELD) begin
        mf_q[k][i].not_before = start;
        return;
      end
    end
  endfunction

  // Late words of ended slots on every link while their slots drain: first
  // with links 2 and 3 two cycles behind links 0 and 1, then four times with
  // delays drawn at random. Each free lost leaves a buffer entry taken, and
  // the link stops at its next word for that entry, so the last slot of 64
  // REs uses every entry once more.
  task automatic run_late_burst();
    int counts [13] = '{10, 64, 64, 20, 10, 20, 10, 20, 10, 20, 10, 20, 64};
    int delay [4];
    longint point;
    bit ok;
    watchdog = 45000;
    for (int s = 0; s < 13; s++) begin
      void'(new_slot(counts[s], s > 0 && counts[s - 1] == 10 ? 42 : 16));
      queue_slot(slots[s], 1);
    end

    // Each later slot of 10 REs starts once the slot before has drained, so
    // that its first REs start together as in slot 0 and it has ended by the
    // time its third RE has left.
    for (int s = 0; s < 13; s++) begin
      if (counts[s] == 10) begin
        for (int k = 0; k < clusters; k++) begin
          if (s > 0)
            mf_q[k][find_mf(k, s, 0, BEAT_LOW)].not_before = HELD;
        end
        queue_late_words(s, 32);
      end
    end
    power_on();
    start_traffic();

    // The earliest that a link can offer a held word is the second edge
    // after the last beat of the third RE, and each link adds its own delay.
    ok = 1;
    for (int s = 0; s < 13 && ok; s++) begin
      if (counts[s] == 10 && s > 0) begin
        wait_finished(s - 1, counts[s - 1], point, ok);
        for (int k = 0; k < clusters; k++)
          release_held(k, s, 0);
      end
      if (counts[s] == 10 && ok) begin
        wait_finished(s, 3, point, ok);
        for (int k = 0; k < clusters; k++) begin
          delay[k] = s == 0 ? 2 * (k / 2) : urange(0, 3);
          release_held(k, s, point + 1 + delay[k]);
        end
        $display("late_burst: late words of slot %0d start %0d, %0d, %0d and %0d cycles after the earliest, which follows cycle %0d",
                 s, delay[0], delay[1], delay[2], delay[3], point);
      end
    end
    drain();
    keeper_pause();
    check_counters();
  endtask

  // Late words of a slot of 10 REs on bank 1 go on until well after its bank
  // has reopened. Those that a receiver takes before it sees the reopen reach
  // the sequencer after it and must still be dropped, and the next slot of
  // the bank must be detected. How many words come after the reopen, and are
  // discarded and counted, depends on timing, so discard counts go unchecked.
  task automatic run_late_reopen();
    int counts [4] = '{20, 10, 20, 20};
    int discards [4];
    logic [31:0] value;
    longint point;
    bit ok;
    watchdog = 14000;
    for (int s = 0; s < 4; s++) begin
      void'(new_slot(counts[s], s == 2 ? 170 : 16));
      queue_slot(slots[s], 1);
    end
    for (int k = 0; k < clusters; k++)
      mf_q[k][find_mf(k, 1, 0, BEAT_LOW)].not_before = HELD;
    queue_late_words(1, 160);
    discard_exact = 0;
    power_on();
    start_traffic();
    wait_finished(0, 20, point, ok);
    for (int k = 0; k < clusters; k++)
      release_held(k, 1, 0);
    if (ok)
      wait_finished(1, 3, point, ok);
    for (int k = 0; k < clusters; k++)
      release_held(k, 1, point + 1);
    drain();
    keeper_pause();
    check_counters();

    // a link with no discard sent all its late words before the reopen
    for (int k = 0; k < clusters; k++) begin
      u_reg.read(count0_addr(k), value);
      if (value[31:16] == 0)
        fail($sformatf("late_reopen: link %0d discarded no late word, so none came after the reopen", k));
      discards[k] = int'(value[31:16]);
    end
    $display("late_reopen: %0d, %0d, %0d and %0d beats of late words discarded after the reopen",
             discards[0], discards[1], discards[2], discards[3]);
  endtask

  // Link 3 skips REs 37 to 134 and 140 to 206 of a slot of 400, and link 1
  // holds its RE 37 back until link 3 has delivered RE 227. Only the skipped
  // REs are lost.
  task automatic run_second_gap();
    int delivered;
    int idle;
    watchdog = 35000;
    queue_slot(new_slot(400, 16), 1);
    queue_slot(new_slot(20, 16), 1);
    for (int n = 37; n < 207; n++) begin
      if (n < 135 || n > 139) begin
        mf_q[3][find_mf(3, 0, n, BEAT_LOW)].drop = 1;
        mf_q[3][find_mf(3, 0, n, BEAT_HIGH)].drop = 1;
        set_erased(find_re(0, n));
        exp_lost_re++;
      end
    end
    mf_q[1][find_mf(1, 0, 37, BEAT_LOW)].not_before = HELD;
    power_on();
    start_traffic();

    // RE 227 is link 3's 63rd word of the slot. A block that holds RE 207 on
    // link 3 instead of refusing it never takes RE 227, so link 1 also goes
    // on once every RE before 37 is out and link 3 has stood for 500 cycles.
    delivered = 0;
    idle = 0;
    while (mf_sent[3][0] < 63 && idle < 500) begin
      @(posedge clk);
      if (mf_sent[3][0] != delivered || !find_re(0, 36).done) begin
        delivered = mf_sent[3][0];
        idle = 0;
      end
      else begin
        idle++;
      end
    end
    mf_q[1][find_mf(1, 0, 37, BEAT_LOW)].not_before = 0;
    $display("second_gap: link 1 sends RE 37 at cycle %0d, after %0d words of the slot on link 3",
             cycle, mf_sent[3][0]);
    drain();
    keeper_pause();
    check_counters();
  endtask

  // In each of the first 44 of 46 slots of 20 REs, link 0 holds its RE 19
  // back until RE 18 has left, so that the slot ends a fixed number of cycles
  // after link 0's RE 19, and link 1 then sends one more word of the slot,
  // numbered 64 + e, offered D cycles after link 0's RE 19: D = 0 in slot 0,
  // 1 in slot 1 and so on. Whatever cycle such a word reaches the sequencer
  // in, before, at or after the slot's switch, it is dropped without a count
  // and frees its buffer entry. e stops at 18, because entry 19 of link 1
  // still holds RE 19 then and would delay the word.
  task automatic run_after_switch();
    int index;
    int e;
    logic [127:0] data;
    longint point;
    bit ok;
    watchdog = 60000;
    for (int s = 0; s < 46; s++)
      queue_slot(new_slot(20, 16), 1);
    for (int s = 0; s < 44; s++) begin
      mf_q[0][find_mf(0, s, 19, BEAT_LOW)].not_before = HELD;
      index = find_mf(1, s, 19, BEAT_HIGH) + 1;
      e = urange(0, 18);
      for (int half = 0; half < 2; half++) begin
        data = {2'(2 + half), 1'(s), 13'(64 + e), 16'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
        if (half == 0)
          data[99:96] = 4'(urange(0, 11));
        mf_q[1].insert(index + half, new_entry(data, s, half == 0 ? BEAT_LOW : BEAT_HIGH, 0, -1));
      end
      mf_q[1][index].not_before = HELD;
    end
    power_on();
    start_traffic();
    ok = 1;
    for (int s = 0; s < 44 && ok; s++) begin
      wait_finished(s, 19, point, ok);
      if (ok) begin
        mf_q[0][find_mf(0, s, 19, BEAT_LOW)].not_before = point + 1;
        release_held(1, s, point + 1 + s);
      end
    end
    drain();
    keeper_pause();
    check_counters();
    $display("after_switch: 44 words past the RE count sent 0 to 43 cycles after the slot's last RE");
  endtask

  // On every link, corrupt beats (kind 00, other bits at random) come
  // between the two halves of six words of each of two slots: each is
  // counted in its link's corrupt count, and the halves still form the word.
  task automatic run_between_halves();
    int index;
    logic [127:0] data;
    entry_t junk;
    watchdog = 15000;
    queue_slots(2, 24, 16, 1);
    for (int k = 0; k < clusters; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int n = 2 + k; n < 24; n += 4) begin
          index = find_mf(k, s, n, BEAT_HIGH);
          data = {2'b00, 30'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
          junk = new_entry(data, -1, BEAT_JUNK, 0, -1);
          junk.corrupt = 1;
          mf_q[k].insert(index, junk);
        end
      end
    end
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
    $display("between_halves: a corrupt beat between the halves of six words a slot on every link");
  endtask

  // Slot 0 of 8064 REs in bank 0, slot 1 of 20 in bank 1. After its RE
  // 8063 of slot 0, one link sends more words of slot 0 numbered 8064 to
  // 8119 and 8128 to 8191; it leaves out 8120 to 8127, whose buffer entries
  // still hold the slot's last REs, so that its later words enter entries
  // that the slot's tail has just freed and keep the tail running up to RE
  // number 8191. Every such word is dropped without a count, and no RE of
  // slot 0 comes out a second time.
  task automatic run_tail_wrap();
    int link;
    int index;
    logic [127:0] data;
    watchdog = 500000;
    queue_slot(new_slot(8064, 16), 1);
    queue_slot(new_slot(20, 16), 1);
    link = urange(0, 3);
    index = find_mf(link, 0, 8063, BEAT_HIGH) + 1;
    for (int n = 8064; n < 8192; n++) begin
      if (n >= 8120 && n < 8128)
        continue;
      for (int half = 0; half < 2; half++) begin
        data = {2'(2 + half), 1'b0, 13'(n), 16'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
        if (half == 0)
          data[99:96] = 4'(urange(0, 11));
        mf_q[link].insert(index, new_entry(data, 0, half == 0 ? BEAT_LOW : BEAT_HIGH, 0, -1));
        index++;
      end
    end
    power_on();
    start_traffic();
    drain();
    keeper_pause();
    check_counters();
    $display("tail_wrap: link %0d sends words 8064 to 8119 and 8128 to 8191 after slot 0's last RE", link);
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "latency": run_paced(1);
      "nolead": run_paced(0);
      "loop": run_loop();
      "regs": run_regs();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "resume_split": run_resume_split();
      "late_commit": run_late_commit();
      "silent_first": run_silent_first();
      "silent_slot": run_silent_slot();
      "far_word": run_far_word();
      "group_mismatch": run_group_mismatch();
      "gram_repeat": run_gram_repeat();
      "beyond_count": run_beyond_count();
      "late_burst": run_late_burst();
      "late_reopen": run_late_reopen();
      "second_gap": run_second_gap();
      "after_switch": run_after_switch();
      "tail_wrap": run_tail_wrap();
      "between_halves": run_between_halves();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0 && outstanding != 0 && test != "vectors")
      fail($sformatf("%0d REs never completed", outstanding));
    $display("%s: %0d REs checked, %0d cycles", test, res.size(), cycle);
  endtask

  // both resets and a clean slate between the tests of one run
  task automatic fresh_start();
    keeper_pause();
    @(posedge clk);
    rst_n <= 0;
    reg_rst_n = 0;
    reset_window = 1;
    flush_links = 1;
    repeat (5) @(posedge clk);
    quiet = 1;
    flush_links = 0;
    keeper_slot = 0;
    keeper_hold = -1;
    commit_tried = 0;
    clear_run();
  endtask

  // +test takes one test or several separated by commas
  initial begin
    int start;
    watchdog = 100000;
    clear_run();
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        test = test_list.substr(start, i - 1);
        if (start > 0)
          fresh_start();
        start = i + 1;
        watch_base = cycle;
        run_test();
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
