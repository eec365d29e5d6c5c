module mud_re_sequencer
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            sts_arrive,
  input  logic [3:0][TAG_W-1:0] sts_arrive_tag,
  input  logic [3:0][3:0]       sts_arrive_group,
  input  logic [3:0][1:0]       sts_gram_done,
  input  logic [3:0]            sts_sync,
  input  logic [3:0]            sts_sync_bank,

  input  logic                  sts_pass_done,
  input  logic                  bc_valid,
  input  logic [2:0]            bc_slot,
  input  logic [2:0]            bc_user,
  input  logic                  llr_valid,
  input  logic                  llr_ready,

  input  logic [1:0]            bank_commit,
  input  logic [12:0]           bank_re_count0,
  input  logic [12:0]           bank_re_count1,
  output logic [1:0]            bank_release,
  output logic                  sts_aligned,
  output logic [1:0]            sts_bank_loaded,
  output logic                  sts_pass_running,
  output logic                  evt_lost_re,
  output logic                  evt_lost_slot,

  output logic [3:0]            cmd_valid,
  output logic [2:0]            cmd_op,
  output logic [2:0]            cmd_slot,
  output logic [2:0]            cmd_user,
  output logic [5:0]            cmd_entry,
  output logic [3:0]            cmd_group,
  output logic                  cmd_bank,
  output logic                  cmd_first,
  output logic                  cmd_final,
  output logic [1:0]            cmd_bank_open,

  output logic                  head_cmd_valid,
  output logic [1:0]            head_cmd_op,
  output logic [2:0]            head_cmd_slot,
  output logic [TAG_W-1:0]      head_cmd_tag,
  output logic                  head_cmd_bank
);

  // cycles from a step's last term at operand select in tile 0 to the first
  // cycle in which a term may use its broadcast
  localparam int BC_LAG = 12;
  // cycles from the decision to the first possible operand select
  localparam int CMD_LEAD = 5;
  localparam int STEP_TERMS = USERS - 1;
  // a tile holds three step contexts, and the context of step n - 3 is
  // rewritten by step n, so step n - 3 must have its last term at operand
  // select by the second cycle after step n reaches the tile
  localparam int STEP_CONTEXTS = 3;
  localparam int CONTEXT_REUSE = 3;
  // long enough for a closed bank to clear every tile's word count and for
  // the last LLR of its slot to leave the head's configuration read
  localparam int CLOSE_CYCLES = 16;
  localparam int CREDITS = 16;

  typedef enum logic [2:0] {
    BANK_OPEN,
    BANK_LOADED,
    BANK_PASS,
    BANK_READY,
    BANK_LOST,
    BANK_DRAIN,
    BANK_CLOSE
  } bank_phase_e;

  // input registers
  logic [3:0]            arrive_q;
  logic [3:0][TAG_W-1:0] arrive_tag_q;
  logic [3:0][3:0]       arrive_group_q;
  logic [3:0][1:0]       gram_done_q;
  logic [3:0]            sync_q;
  logic [3:0]            sync_bank_q;
  logic                  pass_done_q;
  logic                  bc_valid_q;
  logic [2:0]            bc_slot_q;
  logic [2:0]            bc_user_q;
  logic                  llr_beat_q;
  logic [1:0]            commit_q;
  logic [12:0]           re_count0_q;
  logic [12:0]           re_count1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_q <= '0;
      gram_done_q <= '0;
      sync_q <= '0;
      pass_done_q <= 1'b0;
      bc_valid_q <= 1'b0;
      llr_beat_q <= 1'b0;
      commit_q <= '0;
    end else begin
      arrive_q <= sts_arrive;
      gram_done_q <= sts_gram_done;
      sync_q <= sts_sync;
      pass_done_q <= sts_pass_done;
      bc_valid_q <= bc_valid;
      llr_beat_q <= llr_valid && llr_ready;
      commit_q <= bank_commit;
    end
  end

  always_ff @(posedge clk) begin
    arrive_tag_q <= sts_arrive_tag;
    arrive_group_q <= sts_arrive_group;
    sync_bank_q <= sts_sync_bank;
    bc_slot_q <= bc_slot;
    bc_user_q <= bc_user;
    re_count0_q <= bank_re_count0;
    re_count1_q <= bank_re_count1;
  end

  // actions chosen this cycle
  logic       do_resync;
  logic       do_pass;
  logic       do_erase;
  logic       do_start;
  logic       do_step;
  logic       do_free;
  logic       free_any;
  logic [3:0] resync_tiles;
  logic [3:0] resync_q;
  logic       resync_bank_q;
  logic       pass_bank;

  // alignment
  logic       aligned;
  logic [3:0] resync_pending;
  logic [3:0] synced;
  logic [3:0] synced_last;
  logic [3:0] synced_new;
  logic       ref_bank;
  logic       ref_bank_next;
  logic       sync_agree;

  assign synced = sync_q & ~resync_pending;
  assign synced_new = synced & ~synced_last;

  always_comb begin
    ref_bank_next = ref_bank;
    for (int k = 3; k >= 0; k--) begin
      if (synced_new[k]) begin
        ref_bank_next = sync_bank_q[k];
      end
    end
  end

  // The resync command and the record drop go out a cycle after the decision
  // to keep the alignment logic off the command and record registers. A word
  // that arrives with the decision is dropped with the rest.
  assign resync_tiles = aligned ? 4'b0000 : synced & (sync_bank_q ^ {4{ref_bank_next}});
  assign do_resync = |resync_q;
  assign sync_agree = &synced && (sync_bank_q == 4'b0000 || sync_bank_q == 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      resync_pending <= '0;
      synced_last <= '0;
      ref_bank <= 1'b0;
      resync_q <= '0;
      resync_bank_q <= 1'b0;
    end else begin
      synced_last <= synced;
      ref_bank <= ref_bank_next;
      resync_pending <= (resync_pending & sync_q) | resync_tiles;
      resync_q <= resync_tiles;
      resync_bank_q <= ref_bank_next;
      if (resync_tiles == 4'b0000 && sync_agree) begin
        aligned <= 1'b1;
      end
    end
  end

  // current slot and head-of-line RE
  // cur_bank_n is an inverted copy of cur_bank for the drop decision on each
  // arrival, the word counts' select and cur_runs, so that those see a
  // register of small fanout; inverted, so that synthesis keeps it apart.
  logic        cur_bank;
  logic        cur_bank_n;
  logic [12:0] hol;
  logic        hol_fresh;
  logic        hol_complete;
  logic [3:0]  hol_present;
  logic [3:0]  hol_passed;
  logic [3:0]  hol_held;
  logic [3:0]  hol_group;
  logic        hol_group_bad;
  logic        slot_left;
  logic        hol_all;
  logic        hol_decided;
  logic        retire;
  logic        retire_q;
  logic [3:0]  retire_tiles;
  logic        switch_slot;
  logic [3:0]  junk;
  logic [1:0]  late;

  // words that a tile stored before it took a resync are still reported
  // after it, so its arrivals are ignored until it shows sync low
  mud_seq_arrival u_arrival (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrive        (arrive_q & ~resync_pending),
    .junk          (junk),
    .arrive_tag    (arrive_tag_q),
    .arrive_group  (arrive_group_q),
    .drop          (resync_q),
    .cur_bank      (cur_bank),
    .cur_bank_n    (cur_bank_n),
    .hol           (hol),
    .retire        (retire),
    .retire_tiles  (retire_tiles),
    .switch_slot   (switch_slot),
    .hol_present   (hol_present),
    .hol_passed    (hol_passed),
    .hol_held      (hol_held),
    .hol_group     (hol_group),
    .hol_group_bad (hol_group_bad),
    .slot_left     (slot_left)
  );

  assign hol_all = &hol_present && !hol_group_bad;
  assign hol_decided = &(hol_present | hol_passed);
  assign retire = do_start || do_erase;

  // A word of the slot that ends, or of a slot that has ended, before the
  // receivers see its bank reopen, is freed without a record.
  for (genvar k = 0; k < 4; k++) begin : g_junk
    logic bank;

    assign bank = arrive_tag_q[k][TAG_W-1];
    assign junk[k] = arrive_q[k] && !resync_pending[k] && (bank != cur_bank_n ? switch_slot : late[bank]);
  end

  // banks
  logic [1:0]         gram_all;
  logic [1:0]         lost_arrival;
  logic [1:0]         busy;
  logic [1:0]         slot_lost_now;
  logic [1:0]         bank_open;
  logic [1:0]         bank_loaded;
  logic [1:0]         bank_pass;
  logic [1:0]         bank_ready;
  logic [1:0]         bank_lost;
  logic [1:0]         bank_drain;
  logic               pass_busy;
  logic               cur_runs;

  logic [SLOTS-1:0]   occupied;
  logic [SLOTS-1:0]   slot_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bank_phase_e phase;
    logic [3:0]  gram_done;
    logic [3:0]  arrive_here;
    logic [3:0]  close_count;
    logic        close_release;
    logic        release_q;
    logic [3:0]  late_count;
    logic        late_q;

    for (genvar k = 0; k < 4; k++) begin : g_link
      assign gram_done[k] = gram_done_q[k][b];
      assign arrive_here[k] = arrive_q[k] && !junk[k] && arrive_tag_q[k][TAG_W-1] == 1'(b);
    end

    assign gram_all[b] = &gram_done;
    assign lost_arrival[b] = |(arrive_here & ~gram_done);
    assign busy[b] = |(occupied & (b == 0 ? ~slot_bank : slot_bank));

    // a slot whose matched-filter words come before its Gram is complete on
    // that link is lost, and so is a current slot that every link has passed
    // while its Gram is still incomplete somewhere
    assign slot_lost_now[b] = aligned && phase == BANK_OPEN && !gram_all[b]
                              && (lost_arrival[b]
                                  || (cur_bank == 1'(b) && hol_fresh && hol_decided));

    // Words of an ended slot still reach the sequencer until the tiles have
    // seen the bank reopen, up to eight cycles after it, so they count as
    // late from the cycle after the slot's switch until then.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_q <= 1'b0;
        late_count <= '0;
      end else if (phase == BANK_DRAIN || (switch_slot && cur_bank == 1'(b))) begin
        late_q <= 1'b1;
        late_count <= 4'd8;
      end else if (phase == BANK_OPEN && late_count != 0) begin
        late_count <= late_count - 4'd1;
      end else if (phase == BANK_OPEN) begin
        late_q <= 1'b0;
      end
    end

    assign late[b] = late_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= BANK_OPEN;
        close_count <= '0;
        close_release <= 1'b0;
        release_q <= 1'b0;
      end else begin
        release_q <= 1'b0;
        case (phase)
          BANK_OPEN: begin
            if (do_resync && resync_bank_q != 1'(b)) begin
              phase <= BANK_CLOSE;
              close_count <= 4'(CLOSE_CYCLES - 1);
              close_release <= 1'b0;
            end else if (aligned && gram_all[b]) begin
              phase <= BANK_LOADED;
            end else if (slot_lost_now[b]) begin
              phase <= BANK_LOST;
            end
          end
          BANK_LOADED: begin
            if (do_pass && pass_bank == 1'(b)) begin
              phase <= BANK_PASS;
            end
          end
          BANK_PASS: begin
            if (pass_done_q) begin
              phase <= BANK_READY;
            end
          end
          BANK_READY, BANK_LOST: begin
            if (switch_slot && cur_bank == 1'(b)) begin
              phase <= BANK_DRAIN;
            end
          end
          BANK_DRAIN: begin
            if (!busy[b]) begin
              phase <= BANK_CLOSE;
              close_count <= 4'(CLOSE_CYCLES - 1);
              close_release <= 1'b1;
            end
          end
          default: begin
            if (close_count != 0) begin
              close_count <= close_count - 4'd1;
            end else begin
              release_q <= close_release;
              phase <= BANK_OPEN;
            end
          end
        endcase
      end
    end

    assign bank_release[b] = release_q;
    assign bank_open[b] = phase == BANK_OPEN;
    assign bank_loaded[b] = phase == BANK_LOADED;
    assign bank_pass[b] = phase == BANK_PASS;
    assign bank_ready[b] = phase == BANK_READY;
    assign bank_lost[b] = phase == BANK_LOST;
    assign bank_drain[b] = phase == BANK_DRAIN;
  end

  assign pass_busy = |bank_pass;
  assign cur_runs = (bank_ready[!cur_bank_n] || bank_lost[!cur_bank_n]) && commit_q[!cur_bank_n];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bank_open <= 2'b11;
      sts_bank_loaded <= '0;
      sts_pass_running <= 1'b0;
      sts_aligned <= 1'b0;
      evt_lost_slot <= 1'b0;
    end else begin
      cmd_bank_open <= bank_open;
      sts_bank_loaded <= bank_loaded | bank_pass | bank_ready | bank_drain;
      sts_pass_running <= pass_busy;
      sts_aligned <= aligned;
      evt_lost_slot <= |slot_lost_now;
    end
  end

  // diagonal pass, current bank first
  logic pass_ready;
  logic pass_ready_q;

  assign pass_bank = bank_loaded[cur_bank] ? cur_bank : !cur_bank;
  assign pass_ready = aligned && !pass_busy && |bank_loaded && !do_pass;
  assign do_pass = pass_ready_q;

  // the flag is cleared in the cycle after a pass, because the bank's phase
  // shows the pass only from then on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_ready_q <= 1'b0;
    end else begin
      pass_ready_q <= pass_ready;
    end
  end

  // head-of-line control
  logic       hol_start_ready;
  logic       hol_erase_ready;
  logic       hol_tail_ready;
  logic       tail_q;
  logic [4:0] credits;
  logic [4:0] credits_idle;

  assign hol_start_ready = hol_fresh && !hol_complete && bank_ready[cur_bank]
                           && commit_q[cur_bank] && hol_all;
  assign hol_erase_ready = hol_fresh && !hol_complete && cur_runs && hol_decided
                           && (!hol_all || bank_lost[cur_bank])
                           && credits_idle >= 5'd8;
  // words past the slot's RE count are freed entry by entry after its last
  // RE, without LLR beats or a count, before the slot ends
  assign hol_tail_ready = hol_fresh && hol_complete && cur_runs && slot_left;
  assign switch_slot = aligned && hol_fresh && hol_complete && cur_runs && !slot_left;

  // The slot stays complete from its first tail step until its switch: words
  // past the RE count can keep the tail going past RE number 8191, where hol
  // wraps to 0 and its compare with the count would fall.
  logic hol_tail;

  // hol counts a cycle after the retire, which keeps the decision off its
  // incrementer, so hol_fresh stays low for two cycles after a retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_bank <= 1'b0;
      cur_bank_n <= 1'b1;
      hol <= '0;
      hol_fresh <= 1'b0;
      hol_complete <= 1'b0;
      hol_tail <= 1'b0;
      retire_q <= 1'b0;
    end else begin
      if (!aligned) begin
        cur_bank <= sync_bank_q[0];
        cur_bank_n <= !sync_bank_q[0];
      end else if (switch_slot) begin
        cur_bank <= !cur_bank;
        cur_bank_n <= cur_bank;
      end
      retire_q <= retire;
      if (switch_slot) begin
        hol <= '0;
      end else if (retire_q) begin
        hol <= hol + 13'd1;
      end
      hol_fresh <= aligned && !retire && !retire_q && !switch_slot;
      if (switch_slot) begin
        hol_tail <= 1'b0;
      end else if (tail_q) begin
        hol_tail <= 1'b1;
      end
      hol_complete <= hol_tail || hol >= (cur_bank ? re_count1_q : re_count0_q);
    end
  end

  // lane model: term positions already taken from the first cycle that a
  // step decided now could reach operand select, and the last-term cycles of
  // the newest steps relative to now
  logic [5:0]                     backlog;
  logic [5:0]                     backlog_idle;
  logic [5:0]                     last_term;
  logic [5:0]                     last_term_idle;
  logic [5:0]                     context_busy [STEP_CONTEXTS];
  logic                           issue;

  assign backlog_idle = backlog > 6'(LANES) ? 6'(backlog - LANES) : 6'd0;
  assign last_term = 6'(CMD_LEAD + (int'(backlog) + STEP_TERMS - 1) / LANES);
  assign last_term_idle = 6'(CMD_LEAD + (int'(backlog_idle) + STEP_TERMS - 1) / LANES);
  assign issue = do_start || do_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      for (int c = 0; c < STEP_CONTEXTS; c++) begin
        context_busy[c] <= '0;
      end
    end else begin
      if (issue) begin
        backlog <= 6'(int'(backlog) + STEP_TERMS - LANES);
      end else begin
        backlog <= backlog_idle;
      end
      for (int c = 0; c < STEP_CONTEXTS; c++) begin
        if (issue) begin
          if (c == 0) begin
            context_busy[c] <= last_term - 6'd1;
          end else begin
            context_busy[c] <= context_busy[c-1] == 0 ? 6'd0 : context_busy[c-1] - 6'd1;
          end
        end else begin
          context_busy[c] <= context_busy[c] == 0 ? 6'd0 : context_busy[c] - 6'd1;
        end
      end
    end
  end

  // estimate slots, visited in a fixed round-robin order
  logic [2:0]                rr;
  logic [SLOTS-1:0]          rr_select;
  logic [4:0]                slot_step [SLOTS];
  logic [5:0]                slot_entry [SLOTS];
  logic [3:0]                slot_group [SLOTS];
  logic [5:0]                slot_wait [SLOTS];
  logic [SLOTS-1:0]          slot_done;
  logic [SLOTS-1:0]          slot_ready;
  logic [SLOTS-1:0]          slot_free;
  logic [SLOTS-1:0]          occupied_idle;
  logic [SLOTS-1:0]          rr_select_next;
  logic                      rr_occupied;
  logic [4:0]                rr_step;
  logic                      rr_final;
  logic                      rr_ready;
  logic                      rr_skip;

  // decision flags, index 0 for slot rr and 1 for the slot after it
  logic                      decided;
  logic                      issue_allowed_q;
  logic                      erase_allowed_q;
  logic                      start_ready_q;
  logic                      rr_moved_q;
  logic [1:0]                rr_occupied_q;
  logic [1:0]                rr_done_q;
  logic [1:0]                rr_ready_q;

  // readiness in the next cycle, in which slot_wait is one less
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_done[s] = slot_step[s] == 5'd16;
      slot_free[s] = occupied[s] && slot_done[s] && bc_valid_q
                     && bc_slot_q == 3'(s) && bc_user_q == 3'(USERS - 1);
      slot_ready[s] = occupied[s] && !slot_done[s] && last_term_idle + 6'd1 >= slot_wait[s]
                      && (!slot_step[s][3] || credits_idle != 0);
    end
  end

  assign occupied_idle = occupied & ~slot_free;
  assign rr_select_next = {rr_select[SLOTS-2:0], rr_select[SLOTS-1]};

  // Start, step and erase fan out to most of the sequencer, so they come from
  // flags registered a cycle ahead for a cycle without a decision. Nothing is
  // decided in the cycle after a decision, which also keeps steps two cycles
  // apart for the tiles' gram reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_allowed_q <= 1'b0;
      erase_allowed_q <= 1'b0;
      tail_q <= 1'b0;
      start_ready_q <= 1'b0;
      rr_moved_q <= 1'b0;
      rr_occupied_q <= '0;
      rr_done_q <= '0;
      rr_ready_q <= '0;
    end else begin
      // resync commands come only before alignment and all others only after
      issue_allowed_q <= !decided && !pass_ready && !hol_erase_ready && !hol_tail_ready
                         && context_busy[STEP_CONTEXTS-1] <= 6'(CONTEXT_REUSE + 1);
      erase_allowed_q <= !decided && !pass_ready && (hol_erase_ready || hol_tail_ready);
      tail_q <= hol_tail_ready;
      start_ready_q <= hol_start_ready;
      rr_moved_q <= issue || rr_skip;
      rr_occupied_q <= {|(rr_select_next & occupied_idle), |(rr_select & occupied_idle)};
      rr_done_q <= {|(rr_select_next & slot_done), |(rr_select & slot_done)};
      rr_ready_q <= {|(rr_select_next & slot_ready), |(rr_select & slot_ready)};
    end
  end

  assign decided = issue || do_erase;
  assign do_erase = erase_allowed_q && !free_any;
  assign rr_occupied = rr_occupied_q[rr_moved_q];
  assign rr_step = slot_step[rr];
  assign rr_final = rr_step[3];
  assign rr_ready = rr_ready_q[rr_moved_q];
  assign do_step = issue_allowed_q && rr_ready && !free_any;
  assign do_start = issue_allowed_q && !rr_occupied && start_ready_q && !free_any;
  assign rr_skip = rr_occupied ? rr_done_q[rr_moved_q] : !start_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr <= '0;
      rr_select <= SLOTS'(1);
      occupied <= '0;
    end else begin
      if (issue || rr_skip) begin
        rr <= rr + 3'd1;
        rr_select <= rr_select_next;
      end
      occupied <= occupied_idle | (rr_select & {SLOTS{do_start}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_wait[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue && rr_select[s]) begin
          slot_wait[s] <= 6'(int'(last_term) + BC_LAG - 1);
        end else if (slot_wait[s] != 0) begin
          slot_wait[s] <= slot_wait[s] - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      slot_entry[rr] <= hol[5:0];
      slot_group[rr] <= hol_group;
      slot_bank[rr] <= cur_bank;
    end
    if (do_start) begin
      slot_step[rr] <= 5'd1;
    end else if (do_step) begin
      slot_step[rr] <= rr_step + 5'd1;
    end
  end

  // llr credits
  assign credits_idle = credits + {4'd0, llr_beat_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(CREDITS);
    end else if (do_erase && !tail_q) begin
      credits <= credits_idle - 5'(USERS);
    end else if (do_step && rr_final) begin
      credits <= credits_idle - 5'd1;
    end else begin
      credits <= credits_idle;
    end
  end

  // retired holders: every holder of a started RE, the holders of an erased
  // one, and every holder of a word of the slot in the tail
  always_comb begin
    retire_tiles = hol_present;
    if (tail_q) begin
      retire_tiles = hol_held;
    end
  end

  // Frees of late words go out one entry per command, before any command
  // but a resync or a pass. A receiver takes no word into an entry that
  // waits for its free, so one wait bit per tile and entry holds every free.
  // The wait bits turn by one place each cycle, which keeps the bits of
  // entry free_scan in place 0, and the tiles that wait on that entry are
  // freed together.
  logic [5:0] free_scan;
  logic [5:0] free_entry;
  logic [3:0] free_tiles;
  logic       free_load;

  assign free_any = |free_tiles;
  assign do_free = free_any && !do_resync && !do_pass;
  assign free_load = !free_any || do_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_scan <= 6'd0;
    end else begin
      free_scan <= free_scan + 6'd1;
    end
    if (free_load) begin
      free_entry <= free_scan;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_free
    logic [MF_ENTRIES-1:0] waiting;
    logic [5:0]            place;
    logic [MF_ENTRIES-1:0] arrive_mask;
    logic                  offered;

    // place of the arrival's entry in the next cycle
    assign place = arrive_tag_q[k][5:0] - free_scan - 6'd1;
    assign arrive_mask = junk[k] ? MF_ENTRIES'(1) << place : '0;

    // a resync clears the tile's buffer, and with it the frees it waits for
    always_ff @(posedge clk) begin
      if (!rst_n || resync_q[k]) begin
        waiting <= '0;
        offered <= 1'b0;
      end else begin
        waiting <= {waiting[0] && !free_load, waiting[MF_ENTRIES-1:1]} | arrive_mask;
        if (free_load) begin
          offered <= waiting[0];
        end
      end
    end

    assign free_tiles[k] = offered;
  end

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_op <= OP_STEP;
      cmd_slot <= '0;
      cmd_user <= '0;
      cmd_entry <= '0;
      cmd_group <= '0;
      cmd_bank <= 1'b0;
      cmd_first <= 1'b0;
      cmd_final <= 1'b0;
      head_cmd_valid <= 1'b0;
      head_cmd_op <= HOP_START;
      head_cmd_slot <= '0;
      head_cmd_tag <= '0;
      head_cmd_bank <= 1'b0;
      evt_lost_re <= 1'b0;
    end else begin
      cmd_valid <= '0;
      head_cmd_valid <= 1'b0;
      evt_lost_re <= 1'b0;
      if (do_resync) begin
        cmd_valid <= resync_q;
        cmd_op <= OP_RESYNC;
        cmd_bank <= resync_bank_q;
      end else if (do_pass) begin
        cmd_valid <= 4'b1111;
        cmd_op <= OP_DIAG;
        cmd_bank <= pass_bank;
        head_cmd_valid <= 1'b1;
        head_cmd_op <= HOP_PASS;
        head_cmd_bank <= pass_bank;
      end else if (do_free) begin
        cmd_valid <= free_tiles;
        cmd_op <= OP_FREE;
        cmd_entry <= free_entry;
      end else if (do_erase) begin
        cmd_valid <= retire_tiles;
        cmd_op <= OP_FREE;
        cmd_entry <= hol[5:0];
        head_cmd_valid <= !tail_q;
        head_cmd_op <= HOP_ERASE;
        head_cmd_tag <= {cur_bank, hol};
        evt_lost_re <= !tail_q;
      end else if (do_start) begin
        cmd_valid <= 4'b1111;
        cmd_op <= OP_STEP;
        cmd_slot <= rr;
        cmd_user <= '0;
        cmd_entry <= hol[5:0];
        cmd_group <= hol_group;
        cmd_bank <= cur_bank;
        cmd_first <= 1'b1;
        cmd_final <= 1'b0;
        head_cmd_valid <= 1'b1;
        head_cmd_op <= HOP_START;
        head_cmd_slot <= rr;
        head_cmd_tag <= {cur_bank, hol};
      end else if (do_step) begin
        cmd_valid <= 4'b1111;
        cmd_op <= OP_STEP;
        cmd_slot <= rr;
        cmd_user <= rr_step[2:0];
        cmd_entry <= slot_entry[rr];
        cmd_group <= slot_group[rr];
        cmd_bank <= slot_bank[rr];
        cmd_first <= 1'b0;
        cmd_final <= rr_final;
      end
    end
  end

endmodule
