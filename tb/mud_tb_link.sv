module mud_tb_link (
  input  logic         clk,
  input  logic [1:0]   link,
  output logic [127:0] data,
  output logic         valid,
  input  logic         ready
);
  import mud_tb_pkg::*;

  entry_t current;
  bit in_word;
  longint high_due;
  longint last_offer;
  int skipped_low;

  initial begin
    data = '0;
    valid = 0;
    in_word = 0;
    last_offer = -100000;
    skipped_low = -1;
  end

  function automatic bit gram_eligible(int k);
    entry_t head;
    int prior;
    if (gram_q[k].size() == 0)
      return 0;
    head = gram_q[k][0];
    if (gram_open[k][head.slot_seq] < 0) begin
      prior = head.slot_seq - 1;
      if (prior < 0 || slots[prior].re_count == 0 ||
          mf_sent[k][prior] + mf_skipped[k][prior] >= slots[head.slot_seq].gram_after)
        gram_open[k][head.slot_seq] = cycle;
      else
        return 0;
    end
    if (cycle < head.not_before)
      return 0;
    return cycle >= gram_open[k][head.slot_seq] + gram_skew[k];
  endfunction

  function automatic bit mf_eligible(int k);
    entry_t head;
    if (mf_q[k].size() == 0)
      return 0;
    head = mf_q[k][0];
    if (head.kind == BEAT_HIGH)
      return cycle >= high_due;
    if (head.kind != BEAT_LOW || head.slot_seq < 0)
      return 1;
    if (gram_complete[head.slot_seq] < 0)
      return 0;
    if (cycle < gram_complete[head.slot_seq] + lead)
      return 0;
    if (cycle < head.not_before)
      return 0;
    return cycle >= last_offer + pace;
  endfunction

  // sender bookkeeping on every accepted beat
  task automatic accepted(int k, entry_t beat);
    re_c re;
    last_progress = cycle;
    if (discarding[k]) begin
      if (beat.kind == BEAT_GRAM && beat.addr == 0) begin
        discarding[k] = 0;
        skip_other[k] = 1;
        skip_seq[k] = beat.slot_seq;
      end
      else begin
        exp_discard[k]++;
      end
    end

    // After resuming, leftover words of the slot before are discarded until a
    // word of a later slot comes. A slot's Gram precedes its words on a link,
    // so a word of the slot after is never a leftover.
    else if (skip_other[k] && (beat.kind == BEAT_LOW || beat.kind == BEAT_HIGH) && beat.slot_seq < skip_seq[k]) begin
      exp_discard[k]++;
    end
    else begin
      if (beat.kind == BEAT_LOW || beat.kind == BEAT_HIGH)
        skip_other[k] = 0;
      if (beat.corrupt)
        exp_corrupt[k]++;
      if (beat.stale && beat.kind == BEAT_HIGH)
        exp_stale[k]++;
    end

    if (beat.kind == BEAT_GRAM) begin
      gram_left[beat.slot_seq][k]--;
      if (gram_left[beat.slot_seq][0] == 0 && gram_left[beat.slot_seq][1] == 0 &&
          gram_left[beat.slot_seq][2] == 0 && gram_left[beat.slot_seq][3] == 0)
        gram_complete[beat.slot_seq] = cycle;
    end
    if (beat.kind == BEAT_LOW) begin
      low_accept_re[k] = beat.re_index;
    end
    if (beat.kind == BEAT_HIGH && !beat.stale && beat.slot_seq >= 0)
      mf_sent[k][beat.slot_seq]++;
    if (beat.kind == BEAT_HIGH && !beat.stale && beat.re_index >= 0) begin
      re = res[beat.re_index];
      if (cycle > re.last_in_cycle)
        re.last_in_cycle = cycle;
    end
  endtask

  // gram beats that are never sent still count toward the slot's completion
  task automatic skip_dropped(int k);
    while (gram_q[k].size() > 0 && gram_q[k][0].drop) begin
      gram_left[gram_q[k][0].slot_seq][k]--;
      if (gram_left[gram_q[k][0].slot_seq][0] == 0 && gram_left[gram_q[k][0].slot_seq][1] == 0 &&
          gram_left[gram_q[k][0].slot_seq][2] == 0 && gram_left[gram_q[k][0].slot_seq][3] == 0)
        gram_complete[gram_q[k][0].slot_seq] = cycle;
      void'(gram_q[k].pop_front());
    end
    while (mf_q[k].size() > 0 && mf_q[k][0].drop) begin
      if (mf_q[k][0].kind == BEAT_LOW)
        skipped_low = mf_q[k][0].re_index;
      else if (mf_q[k][0].kind == BEAT_HIGH && mf_q[k][0].re_index >= 0 && mf_q[k][0].re_index == skipped_low)
        mf_skipped[k][mf_q[k][0].slot_seq]++;
      void'(mf_q[k].pop_front());
    end
  endtask

  always @(posedge clk) begin
    int k;
    bit take_gram;
    bit take_mf;
    k = int'(link);

    // ready is defined from the fourth cycle of the power-on reset
    if (quiet && ready && cycle >= 4)
      fail($sformatf("link %0d ready during core reset", k));

    // a beat left over from the previous test of the run is withdrawn under reset
    if (flush_links) begin
      valid <= 0;
      in_word = 0;
      skipped_low = -1;
      shown_valid[k] = 0;
    end
    else if (valid && ready) begin
      accepted(k, current);
      if (current.kind == BEAT_LOW) begin
        in_word = 1;
        high_due = cycle + 1 + current.gap;
      end
      else begin
        in_word = 0;
      end
      valid <= 0;
      shown_valid[k] = 0;
    end

    // a beat taken while ready is still undefined would be lost, so the
    // sender starts in the fourth cycle, as one reset with the block does
    if (cycle >= 3 && (!valid || ready) && !flush_links) begin
      skip_dropped(k);
      take_gram = 0;
      take_mf = 0;
      if (in_word) begin
        take_mf = mf_q[k].size() > 0 && cycle + 1 >= high_due;
      end
      else if (!chance(idle_pct)) begin
        take_gram = gram_eligible(k);
        take_mf = mf_eligible(k);
        if (take_gram && take_mf) begin
          if (gram_first)
            take_mf = 0;
          else
            take_gram = 0;
        end
      end
      if (take_gram) begin
        current = gram_q[k].pop_front();
        data <= current.data;
        valid <= 1;
        shown[k] = current;
        shown_valid[k] = 1;
      end
      else if (take_mf) begin
        current = mf_q[k].pop_front();
        if (current.kind == BEAT_LOW)
          last_offer = cycle;
        data <= current.data;
        valid <= 1;
        shown[k] = current;
        shown_valid[k] = 1;
      end
    end
  end

endmodule
