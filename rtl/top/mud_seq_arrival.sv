module mud_seq_arrival
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            arrive,
  input  logic [3:0]            junk,
  input  logic [3:0][TAG_W-1:0] arrive_tag,
  input  logic [3:0][3:0]       arrive_group,
  input  logic [3:0]            drop,

  input  logic                  cur_bank,
  input  logic                  cur_bank_n,
  input  logic [12:0]           hol,
  input  logic                  retire,
  input  logic [3:0]            retire_tiles,
  input  logic                  switch_slot,

  output logic [3:0]            hol_present,
  output logic [3:0]            hol_passed,
  output logic [3:0]            hol_held,
  output logic [3:0]            hol_group,
  output logic                  hol_group_bad,
  output logic                  slot_left
);

  logic [MF_ENTRIES-1:0] hol_select;
  logic                  retire_q;
  logic [5:0]            retire_entry;
  logic [3:0]            retire_tiles_q;

  // one-hot copy of the head-of-line entry, which keeps the entry decode off
  // the status path
  always_ff @(posedge clk) begin
    if (!rst_n || switch_slot) begin
      hol_select <= MF_ENTRIES'(1);
    end else if (retire) begin
      hol_select <= {hol_select[MF_ENTRIES-2:0], hol_select[MF_ENTRIES-1]};
    end
  end

  // the holders' records are cleared a cycle late, which keeps the retire
  // decision off the record enables, and no tile can refill the entry before
  // its free or final step has reached it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire;
    end
    retire_entry <= hol[5:0];
    retire_tiles_q <= retire_tiles;
  end

  logic [3:0][3:0] group_at_hol;
  logic [3:0]      tail_left;

  // per tile: entry records and progress
  for (genvar k = 0; k < 4; k++) begin : g_tile
    logic [TAG_W-1:0]      tag;
    logic [5:0]            entry;
    logic                  bank;
    logic [MF_ENTRIES-1:0] held;
    logic [MF_ENTRIES-1:0] held_bank;
    logic [6:0]            held_high [MF_ENTRIES];
    logic [3:0]            group [MF_ENTRIES];
    logic                  progress_valid;
    logic [TAG_W-1:0]      progress;
    logic                  take;
    logic                  take_q;
    logic [TAG_W-1:0]      take_tag_q;

    assign tag = arrive_tag[k];
    assign entry = tag[5:0];
    assign bank = tag[TAG_W-1];
    assign take = arrive[k] && !junk[k];

    // The decision to take an arrival is registered, and the held bit, the
    // word count and the progress follow it a cycle later, which keeps the
    // decision off the entry decode and the counters. The word counts' test
    // for words left counts a take in flight too, so that a slot never ends
    // with a word of it on the way into the records.
    always_ff @(posedge clk) begin
      if (!rst_n || drop[k]) begin
        take_q <= 1'b0;
      end else begin
        take_q <= take;
      end
      take_tag_q <= tag;
    end

    // words held of each bank, with a flag for each count that is not zero,
    // which keeps the counters' compare off the decision on each arrival.
    // The retire's decrement comes first, and the arrival only selects
    // between that count and the count one higher, which is never zero.
    logic [1:0][6:0] count;
    logic [1:0][6:0] count_kept;
    logic [1:0]      count_left;
    logic [1:0]      take_bank;

    always_comb begin
      for (int b = 0; b < 2; b++) begin
        count_kept[b] = count[b] - 7'(retire_q && retire_tiles_q[k] && cur_bank == 1'(b));
        take_bank[b] = take_q && take_tag_q[TAG_W-1] == 1'(b);
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        if (!rst_n || drop[k]) begin
          count[b] <= '0;
          count_left[b] <= 1'b0;
        end else begin
          count[b] <= take_bank[b] ? count_kept[b] + 7'd1 : count_kept[b];
          count_left[b] <= take_bank[b] || count_kept[b] != '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || drop[k]) begin
        held <= '0;
      end else begin
        if (retire_q && retire_tiles_q[k]) begin
          held[retire_entry] <= 1'b0;
        end
        if (take_q) begin
          held[take_tag_q[5:0]] <= 1'b1;
        end
      end
    end

    // The entry and RE number bits 12 to 6 give the word's whole RE, so a
    // word is placed however far it is ahead of the head-of-line RE. Words of
    // the next slot count from its RE 0. These fields are written on every
    // arrival, dropped or not, which keeps the drop decision off their write
    // enables: they are read only while the entry's held bit is set, and a
    // tile sends a word to an entry only once the word before it there has
    // been freed.
    always_ff @(posedge clk) begin
      if (arrive[k]) begin
        held_bank[entry] <= bank;
        held_high[entry] <= tag[12:6];
        group[entry] <= arrive_group[k];
      end
    end

    // a late word of a drained slot is no progress in the current one
    always_ff @(posedge clk) begin
      if (!rst_n || drop[k]) begin
        progress_valid <= 1'b0;
      end else if (take_q) begin
        progress_valid <= 1'b1;
      end else if (switch_slot && progress[TAG_W-1] == cur_bank) begin
        progress_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_q) begin
        progress <= take_tag_q;
      end
    end

    // head-of-line status, one cycle behind the records
    logic       held_at_hol;
    logic       bank_at_hol;
    logic [6:0] high_at_hol;
    logic       present_q;
    logic       passed_q;
    logic       held_q;

    // the entry's bits are selected before they are compared, which keeps
    // cur_bank and hol off the 64-entry trees
    assign held_at_hol = |(hol_select & held);
    assign bank_at_hol = |(hol_select & held_bank);

    always_comb begin
      high_at_hol = '0;
      group_at_hol[k] = '0;
      for (int e = 0; e < MF_ENTRIES; e++) begin
        high_at_hol = high_at_hol | (held_high[e] & {7{hol_select[e]}});
        group_at_hol[k] = group_at_hol[k] | (group[e] & {4{hol_select[e]}});
      end
    end

    // a tile whose progress has reached the head-of-line RE has decided it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present_q <= 1'b0;
        passed_q <= 1'b0;
        held_q <= 1'b0;
      end else begin
        present_q <= held_at_hol && bank_at_hol == cur_bank && high_at_hol == hol[12:6];
        passed_q <= progress_valid
                    && (progress[TAG_W-1] != cur_bank || progress[12:0] >= hol);
        held_q <= held_at_hol && bank_at_hol == cur_bank;
      end
    end

    assign hol_present[k] = present_q;
    assign hol_passed[k] = passed_q;
    assign hol_held[k] = held_q;
    assign tail_left[k] = cur_bank_n ? count_left[0] || (take_q && !take_tag_q[TAG_W-1])
                                     : count_left[1] || (take_q && take_tag_q[TAG_W-1]);
  end

  // the RE starts with tile 0's group, and is lost if another tile's group
  // differs or tile 0's addresses no Gram group
  always_ff @(posedge clk) begin
    hol_group <= group_at_hol[0];
    hol_group_bad <= group_at_hol[0] >= 4'(GROUPS)
                     || group_at_hol[1] != group_at_hol[0]
                     || group_at_hol[2] != group_at_hol[0]
                     || group_at_hol[3] != group_at_hol[0];
  end

  assign slot_left = |tail_left;

endmodule
