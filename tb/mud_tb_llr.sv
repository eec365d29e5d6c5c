module mud_tb_llr (
  input  logic        clk,
  input  logic [95:0] data,
  input  logic        valid,
  output logic        ready
);
  import mud_tb_pkg::*;

  int hold;
  logic [95:0] offered;
  bit waiting;

  initial begin
    ready = 1;
    hold = 0;
    waiting = 0;
  end

  task automatic check_beat(logic [95:0] beat);
    int tag;
    int user;
    re_c re;
    longint latency;
    tag = int'(beat[77:64]);
    user = int'(beat[80:78]);
    if (pending[tag].size() == 0) begin
      fail($sformatf("unexpected llr beat %h (tag %0d user %0d)", beat, tag, user));
      return;
    end
    re = pending[tag][0];
    if (user != re.next_user) begin
      fail($sformatf("tag %0d slot %0d: user %0d where user %0d was due", tag, re.slot_seq, user, re.next_user));
      return;
    end
    if (beat !== re.beat[user]) begin
      fail($sformatf("tag %0d slot %0d user %0d: got %h expected %h", tag, re.slot_seq, user, beat, re.beat[user]));
    end
    re.user_cycle[user] = cycle;
    last_progress = cycle;
    re.next_user++;
    if (re.next_user == 8) begin
      re.done = 1;
      void'(pending[tag].pop_front());
      outstanding--;
      done_cycle.push_back(cycle);
      if (!re.erased) begin
        latency = cycle - re.last_in_cycle;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_limit > 0 && latency > latency_limit)
          fail($sformatf("slot %0d RE %0d (tag %0d): %0d cycles from its last matched-filter beat at cycle %0d to its last llr beat, limit %0d",
                         re.slot_seq, re.number, tag, latency, re.last_in_cycle, latency_limit));
      end
    end
  endtask

  always @(posedge clk) begin
    if (quiet && valid && cycle >= 4)
      fail("llr_valid during core reset");

    // a beat offered must stay until taken
    if (waiting && !reset_window && (!valid || data !== offered))
      fail($sformatf("llr beat %h withdrawn before it was taken", offered));
    waiting = valid && !ready && !quiet;
    offered = data;

    if (valid && ready && !quiet)
      check_beat(data);

    if (ready_force_low) begin
      ready <= 0;
    end
    else if (hold > 0) begin
      hold--;
      ready <= 0;
    end
    else if (ready_hold_max > 0 && chance(1)) begin
      hold = urange(ready_hold_max / 2, ready_hold_max);
      ready <= 0;
    end
    else begin
      ready <= chance(ready_pct);
    end
  end

endmodule
