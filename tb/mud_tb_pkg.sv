package mud_tb_pkg;

  localparam int TAGS = 16384;
  localparam int MAX_SLOTS = 64;
  localparam int GRAM_LEAD = 224;

  localparam int BEAT_GRAM = 0;
  localparam int BEAT_LOW = 1;
  localparam int BEAT_HIGH = 2;
  localparam int BEAT_JUNK = 3;

  class slot_c;
    int seq;
    int re_count;
    int gram_after;
    logic [23:0] gram [4][12][8][8];
    int order [8];
    int scale [8];
  endclass

  class re_c;
    int slot_seq;
    int number;
    int tag;
    int group;
    logic [23:0] y [4][8];
    logic [95:0] beat [8];
    bit erased;
    bit voided;
    bit done;
    int next_user;
    longint last_in_cycle;
    longint user_cycle [8];
  endclass

  typedef struct {
    logic [127:0] data;
    int slot_seq;
    int kind;
    int addr;
    int re_index;
    longint not_before;
    int gap;
    bit drop;
    bit corrupt;
    bit stale;
  } entry_t;

  // loop bounds kept as variables, so that the simulator does not unroll the nested loops
  int clusters = 4;
  int users = 8;
  int groups = 12;
  int entries = 4;
  int gram_words = 192;
  int bank_registers = 9;

  // run state
  longint cycle;
  int errors;
  int fail_limit = 20;
  slot_c slots [$];
  re_c res [$];
  re_c pending [TAGS][$];
  int outstanding;

  // link traffic rules
  entry_t gram_q [4][$];
  entry_t mf_q [4][$];
  int lead = GRAM_LEAD;
  int pace;
  bit gram_first = 1;
  int idle_pct;
  int gram_skew [4];
  int mf_sent [4][MAX_SLOTS];
  int gram_left [MAX_SLOTS][4];
  longint gram_open [4][MAX_SLOTS];
  longint gram_complete [MAX_SLOTS];
  int low_accept_re [4];
  entry_t shown [4];
  bit shown_valid [4];

  // words that a link leaves out still move it on toward the next slot's Gram
  int mf_skipped [4][MAX_SLOTS];
  bit flush_links;

  // expected counters since the last core reset
  int exp_corrupt [4];
  int exp_stale [4];
  int exp_discard [4];
  int exp_lost_re;
  int exp_lost_slot;
  int exp_reject;
  bit discarding [4];
  bit discard_exact = 1;
  bit discard_known [4];
  bit skip_other [4];
  int skip_seq [4];

  // llr side
  int ready_pct = 100;
  int ready_hold_max;
  bit ready_force_low;
  bit quiet;
  bit reset_window;
  longint latency_max;
  int latency_count;
  int latency_limit;
  longint done_cycle [$];
  longint last_progress;

  // register side
  longint commit_cycle [MAX_SLOTS];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors >= fail_limit) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // arithmetic
  function automatic longint sat(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint re_part(logic [23:0] entry);
    return longint'($signed(entry[11:0]));
  endfunction

  function automatic longint im_part(logic [23:0] entry);
    return longint'($signed(entry[23:12]));
  endfunction

  function automatic logic [23:0] pack(longint in_phase, longint quadrature);
    logic [11:0] i_bits;
    logic [11:0] q_bits;
    i_bits = in_phase[11:0];
    q_bits = quadrature[11:0];
    return {q_bits, i_bits};
  endfunction

  function automatic int amplitude(int order);
    case (order)
      0: return 362;
      1: return 162;
      2: return 79;
      default: return 39;
    endcase
  endfunction

  function automatic logic [63:0] llr_bits(longint in_phase, longint quadrature, int order, longint weight);
    logic [63:0] bits;
    longint part [2];
    longint distance [2][4];
    longint a;
    longint unit;
    longint llr;
    int n;
    part[0] = in_phase;
    part[1] = quadrature;
    unit = amplitude(order);
    n = order + 1;
    for (int p = 0; p < 2; p++) begin
      a = part[p] < 0 ? -part[p] : part[p];
      distance[p][0] = part[p];
      distance[p][1] = 0;
      distance[p][2] = 0;
      distance[p][3] = 0;
      if (n == 2) begin
        distance[p][1] = 2 * unit - a;
      end
      if (n == 3) begin
        distance[p][1] = 4 * unit - a;
        distance[p][2] = 2 * unit - abs64(a - 4 * unit);
      end
      if (n == 4) begin
        distance[p][1] = 8 * unit - a;
        distance[p][2] = 4 * unit - abs64(a - 8 * unit);
        distance[p][3] = 2 * unit - abs64(abs64(a - 8 * unit) - 4 * unit);
      end
    end
    bits = '0;
    for (int k = 0; k < 8; k++) begin
      llr = 0;
      if (k < 2 * n)
        llr = sat((distance[k % 2][k / 2] * weight + 32768) >>> 16, -127, 127);
      bits[8*k +: 8] = llr[7:0];
    end
    return bits;
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [95:0] llr_beat(int tag, int user, bit erased, logic [63:0] llrs);
    logic [95:0] beat;
    beat = '0;
    beat[63:0] = erased ? 64'd0 : llrs;
    beat[77:64] = tag[13:0];
    beat[80:78] = user[2:0];
    beat[81] = erased;
    beat[82] = (user == 7);
    return beat;
  endfunction

  // reference detector, two sweeps from zero
  function automatic void detect(slot_c slot, re_c re);
    longint diagonal [8];
    longint reciprocal [8];
    longint sinr [8];
    longint x_i [8];
    longint x_q [8];
    longint sum_i;
    longint sum_q;
    longint part_i;
    longint part_q;
    longint g_i;
    longint g_q;
    longint weight;
    int g;
    g = re.group;
    for (int u = 0; u < users; u++) begin
      diagonal[u] = 0;
      for (int c = 0; c < clusters; c++)
        diagonal[u] += re_part(slot.gram[c][g][u][u]);
      if (diagonal[u] <= 0)
        reciprocal[u] = 65535;
      else
        reciprocal[u] = sat((longint'(1) << 25) / diagonal[u], 0, 65535);
      sinr[u] = diagonal[u] > 0 ? diagonal[u] : 0;
      x_i[u] = 0;
      x_q[u] = 0;
    end

    for (int step = 0; step < 2 * users; step++) begin
      int u;
      u = step % 8;
      sum_i = 0;
      sum_q = 0;
      for (int c = 0; c < clusters; c++) begin
        part_i = re_part(re.y[c][u]) <<< 10;
        part_q = im_part(re.y[c][u]) <<< 10;
        for (int j = 0; j < users; j++) begin
          if (j != u) begin
            g_i = re_part(slot.gram[c][g][u][j]);
            g_q = im_part(slot.gram[c][g][u][j]);
            part_i -= g_i * x_i[j] - g_q * x_q[j];
            part_q -= g_i * x_q[j] + g_q * x_i[j];
          end
        end
        sum_i += part_i;
        sum_q += part_q;
      end
      x_i[u] = sat((sum_i * reciprocal[u] + (longint'(1) << 24)) >>> 25, -2048, 2047);
      x_q[u] = sat((sum_q * reciprocal[u] + (longint'(1) << 24)) >>> 25, -2048, 2047);
    end

    for (int u = 0; u < users; u++) begin
      weight = sat((sinr[u] * slot.scale[u]) >>> 6, 0, 65535);
      re.beat[u] = llr_beat(re.tag, u, re.erased,
                            llr_bits(x_i[u], x_q[u], slot.order[u], weight));
    end
  endfunction

  function automatic void set_erased(re_c re);
    re.erased = 1;
    for (int u = 0; u < users; u++)
      re.beat[u] = llr_beat(re.tag, u, 1, 64'd0);
  endfunction

  // stimulus
  function automatic slot_c new_slot(int re_count, int gram_after);
    slot_c slot;
    int diagonal;
    longint g_i;
    longint g_q;
    slot = new;
    slot.seq = slots.size();
    slot.re_count = re_count;
    slot.gram_after = gram_after;
    for (int c = 0; c < clusters; c++) begin
      for (int g = 0; g < groups; g++) begin
        for (int u = 0; u < users; u++) begin
          diagonal = 600 + 100 * c + 16 * u + urange(0, 63);
          if (g % 6 == 5)
            diagonal = 40 + 8 * c + u;
          if (g == 11 && u == 5)
            diagonal = -200 - 8 * c;
          slot.gram[c][g][u][u] = pack(diagonal, urange(-2048, 2047));
          for (int j = u + 1; j < users; j++) begin
            g_i = urange(-120, 120);
            g_q = urange(-120, 120);

            // Group 5 pairs small diagonals with terms up to 2040, so that
            // estimates saturate and ring sums pass the head's 25-bit clamp.
            if (g == 5) begin
              g_i *= 17;
              g_q *= 17;
            end
            slot.gram[c][g][u][j] = pack(g_i, g_q);
            slot.gram[c][g][j][u] = pack(g_i, -g_q);
          end
        end
      end
    end
    for (int u = 0; u < users; u++) begin
      slot.order[u] = urange(0, 3);
      case (urange(0, 3))
        0: slot.scale[u] = 64;
        1: slot.scale[u] = 255;
        default: slot.scale[u] = urange(1, 255);
      endcase
    end
    slots.push_back(slot);
    return slot;
  endfunction

  function automatic void same_config(slot_c slot, slot_c from);
    for (int u = 0; u < users; u++) begin
      slot.order[u] = from.order[u];
      slot.scale[u] = from.scale[u];
    end
  endfunction

  function automatic longint symbol(int order);
    int levels;
    levels = 1 << (order + 1);
    return longint'(amplitude(order)) * (2 * urange(0, levels - 1) - (levels - 1));
  endfunction

  function automatic re_c new_re(slot_c slot, int number);
    re_c re;
    longint t_i [8];
    longint t_q [8];
    longint acc_i;
    longint acc_q;
    re = new;
    re.slot_seq = slot.seq;
    re.number = number;
    re.tag = ((slot.seq % 2) << 13) | number;
    re.group = urange(0, 11);
    for (int u = 0; u < users; u++) begin
      t_i[u] = symbol(slot.order[u]);
      t_q[u] = symbol(slot.order[u]);
    end
    for (int c = 0; c < clusters; c++) begin
      for (int u = 0; u < users; u++) begin
        acc_i = 0;
        acc_q = 0;
        for (int j = 0; j < users; j++) begin
          acc_i += re_part(slot.gram[c][re.group][u][j]) * t_i[j] - im_part(slot.gram[c][re.group][u][j]) * t_q[j];
          acc_q += re_part(slot.gram[c][re.group][u][j]) * t_q[j] + im_part(slot.gram[c][re.group][u][j]) * t_i[j];
        end
        acc_i = (acc_i >>> 10) + urange(-24, 24);
        acc_q = (acc_q >>> 10) + urange(-24, 24);
        if (chance(2))
          acc_i = chance(50) ? 2047 : -2048;
        re.y[c][u] = pack(sat(acc_i, -2048, 2047), sat(acc_q, -2048, 2047));
      end
    end
    detect(slot, re);
    res.push_back(re);
    pending[re.tag].push_back(re);
    outstanding++;
    return re;
  endfunction

  function automatic logic [127:0] gram_beat(slot_c slot, int c, int addr);
    logic [127:0] data;
    int g;
    int u;
    int h;
    g = addr / 16;
    u = (addr % 16) / 2;
    h = addr % 2;
    data = '0;
    data[127:126] = 2'b01;
    data[125] = slot.seq[0];
    data[119:112] = addr[7:0];
    data[111:96] = 16'($urandom);
    for (int e = 0; e < entries; e++)
      data[24*e +: 24] = slot.gram[c][g][u][4*h+e];
    return data;
  endfunction

  function automatic logic [127:0] mf_beat(re_c re, int c, int half);
    logic [127:0] data;
    data = '0;
    data[127:126] = half == 0 ? 2'b10 : 2'b11;
    data[125:112] = re.tag[13:0];
    data[111:96] = 16'($urandom);
    if (half == 0)
      data[99:96] = re.group[3:0];
    for (int e = 0; e < entries; e++)
      data[24*e +: 24] = re.y[c][4*half+e];
    return data;
  endfunction

  function automatic entry_t new_entry(logic [127:0] data, int slot_seq, int kind, int addr, int re_index);
    entry_t entry;
    entry.data = data;
    entry.slot_seq = slot_seq;
    entry.kind = kind;
    entry.addr = addr;
    entry.re_index = re_index;
    entry.not_before = 0;
    entry.gap = 0;
    entry.drop = 0;
    entry.corrupt = 0;
    entry.stale = 0;
    return entry;
  endfunction

  // queue a whole slot: Gram words with address 0 first, then every RE
  function automatic void queue_slot(slot_c slot, bit shuffle);
    int order [192];
    int pick;
    int swap;
    re_c re;
    for (int a = 0; a < gram_words; a++)
      order[a] = a;
    if (shuffle) begin
      for (int a = 191; a > 1; a--) begin
        pick = urange(1, a);
        swap = order[a];
        order[a] = order[pick];
        order[pick] = swap;
      end
    end
    for (int k = 0; k < clusters; k++) begin
      gram_left[slot.seq][k] = 192;
      gram_open[k][slot.seq] = -1;
      for (int a = 0; a < gram_words; a++)
        gram_q[k].push_back(new_entry(gram_beat(slot, k, order[a]), slot.seq, BEAT_GRAM, order[a], -1));
    end
    gram_complete[slot.seq] = -1;
    for (int n = 0; n < slot.re_count; n++) begin
      re = new_re(slot, n);
      for (int k = 0; k < clusters; k++) begin
        mf_q[k].push_back(new_entry(mf_beat(re, k, 0), slot.seq, BEAT_LOW, 0, res.size() - 1));
        mf_q[k].push_back(new_entry(mf_beat(re, k, 1), slot.seq, BEAT_HIGH, 0, res.size() - 1));
      end
    end
  endfunction

  function automatic int find_mf(int k, int slot_seq, int number, int kind);
    for (int i = 0; i < mf_q[k].size(); i++) begin
      if (mf_q[k][i].slot_seq == slot_seq && mf_q[k][i].kind == kind && mf_q[k][i].re_index >= 0) begin
        if (res[mf_q[k][i].re_index].number == number)
          return i;
      end
    end
    return -1;
  endfunction

  function automatic re_c find_re(int slot_seq, int number);
    foreach (res[i]) begin
      if (res[i].slot_seq == slot_seq && res[i].number == number)
        return res[i];
    end
    return null;
  endfunction

  // drop every expectation of slots before the given one, after a core reset
  function automatic void void_before(int slot_seq);
    foreach (res[i]) begin
      if (res[i].slot_seq < slot_seq && !res[i].done && !res[i].voided) begin
        res[i].voided = 1;
        outstanding--;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      for (int i = pending[t].size() - 1; i >= 0; i--) begin
        if (pending[t][i].voided)
          pending[t].delete(i);
      end
    end
  endfunction

  // every expectation and traffic setting back to its start, for the next test of a run
  function automatic void clear_run();
    slots.delete();
    res.delete();
    for (int t = 0; t < TAGS; t++)
      pending[t].delete();
    outstanding = 0;
    lead = GRAM_LEAD;
    pace = 0;
    gram_first = 1;
    idle_pct = 0;
    for (int k = 0; k < clusters; k++) begin
      gram_q[k].delete();
      mf_q[k].delete();
      gram_skew[k] = 0;
      low_accept_re[k] = -1;
      shown_valid[k] = 0;
      discarding[k] = 0;
      discard_known[k] = 0;
      skip_other[k] = 0;
      skip_seq[k] = 0;
      for (int s = 0; s < MAX_SLOTS; s++) begin
        mf_sent[k][s] = 0;
        mf_skipped[k][s] = 0;
        gram_left[s][k] = 0;
        gram_open[k][s] = -1;
      end
    end
    for (int s = 0; s < MAX_SLOTS; s++) begin
      gram_complete[s] = -1;
      commit_cycle[s] = -1;
    end
    discard_exact = 1;
    ready_pct = 100;
    ready_hold_max = 0;
    ready_force_low = 0;
    latency_max = 0;
    latency_count = 0;
    latency_limit = 0;
    done_cycle.delete();
    last_progress = cycle;
    clear_counts();
  endfunction

  function automatic void clear_counts();
    for (int k = 0; k < clusters; k++) begin
      exp_corrupt[k] = 0;
      exp_stale[k] = 0;
      exp_discard[k] = 0;
    end
    exp_lost_re = 0;
    exp_lost_slot = 0;
    exp_reject = 0;
  endfunction

endpackage
