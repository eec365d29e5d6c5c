module mud_tile_link_rx
  import mud_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [127:0]            lnk_data,
  input  logic                    lnk_valid,
  output logic                    lnk_ready,

  input  logic [1:0]              bank_open,
  input  logic                    resync,
  input  logic                    resync_bank,

  input  logic [1:0]              gram_busy,
  output logic [1:0]              gram_write,
  output logic [7:0]              gram_address,
  output logic [127:0]            gram_data,

  input  logic                    mf_busy,
  output logic                    mf_write,
  output logic [5:0]              mf_address,
  output logic [USERS*CW+TAG_W+3:0] mf_data,

  input  logic                    release_valid,
  input  logic [5:0]              release_entry,
  input  logic                    free_valid,
  input  logic [5:0]              free_entry,

  output logic [1:0]              gram_done,
  output logic                    sync,
  output logic                    sync_bank,
  output logic                    arrive,
  output logic [TAG_W-1:0]        arrive_tag,
  output logic [3:0]              arrive_group,
  output logic                    corrupt,
  output logic                    discard,
  output logic                    stale
);

  localparam int HALF_W = 4 * CW;

  // beat register, holds a beat that cannot be taken yet
  logic         live_q;
  logic         beat_valid_q;
  logic [127:0] beat_q;
  logic         hold;

  assign lnk_ready = live_q & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
      if (lnk_valid && lnk_ready) begin
        beat_valid_q <= 1'b1;
      end else if (!hold) begin
        beat_valid_q <= 1'b0;
      end
    end
    if (lnk_valid && lnk_ready) begin
      beat_q <= lnk_data;
    end
  end

  // decode
  logic [1:0]       kind;
  logic [TAG_W-1:0] index;
  logic [7:0]       word_address;
  logic             slot_bit;
  logic             is_gram;
  logic             is_low;
  logic             is_high;
  logic             address_ok;
  logic             sync_beat;

  assign kind = beat_q[KIND_HI:KIND_LO];
  assign index = beat_q[125:112];
  assign word_address = index[7:0];
  assign slot_bit = index[TAG_W-1];
  assign is_gram = kind == KIND_GRAM;
  assign is_low = kind == KIND_MF_LOW;
  assign is_high = kind == KIND_MF_HIGH;
  assign address_ok = (index[12:8] == '0) && (word_address < 8'(GRAM_WORDS));
  assign sync_beat = is_gram && address_ok && (word_address == '0);

  // receiver state
  logic               sync_q;
  logic               sync_bank_q;
  logic               synced;
  logic [1:0]         word0_q;
  logic               resume_q;
  logic [1:0]         started_q;
  logic [1:0]         fresh;
  logic               low_valid_q;
  logic [TAG_W-1:0]   low_tag_q;
  logic [HALF_W-1:0]  low_data_q;
  logic [3:0]         low_group_q;
  logic [1:0]         last_valid_q;
  logic [1:0][TAG_W-2:0] last_number_q;
  logic [MF_ENTRIES-1:0] occupied_q;
  logic [1:0][7:0]    count_q;

  // the resume cycle classifies as a synchronized receiver does
  assign synced = sync_q | resume_q;

  for (genvar b = 0; b < 2; b++) begin : g_done
    assign gram_done[b] = count_q[b] == 8'(GRAM_WORDS);
    assign fresh[b] = bank_open[b] && count_q[b] == '0;
  end

  // classification of the beat in the register
  logic take_gram;
  logic gram_free;
  logic drop_discard;
  logic drop_corrupt;
  logic take_mf;
  logic high_match;
  logic older;
  logic complete;
  logic entry_free;

  assign take_gram = beat_valid_q & (synced ? (is_gram & address_ok) : sync_beat);
  assign gram_free = bank_open[slot_bit] & ~gram_done[slot_bit] & ~gram_busy[slot_bit];
  assign take_mf = beat_valid_q & synced & (is_low | is_high) & started_q[slot_bit];
  assign drop_corrupt = beat_valid_q & synced & ~take_gram & ~is_low & ~is_high;
  assign drop_discard = beat_valid_q & ~take_gram & ~take_mf & ~drop_corrupt;
  assign high_match = is_high & low_valid_q & (low_tag_q == index);
  assign older = last_valid_q[slot_bit] && (index[TAG_W-2:0] <= last_number_q[slot_bit]);
  assign complete = take_mf & high_match & ~older;
  assign entry_free = ~occupied_q[index[5:0]] & ~mf_busy;

  assign hold = resync | (take_gram & ~gram_free) | (complete & ~entry_free);

  // memory writes straight from the beat register
  for (genvar b = 0; b < 2; b++) begin : g_gram_write
    assign gram_write[b] = take_gram & ~hold & (slot_bit == 1'(b));
  end

  assign gram_address = word_address;
  assign gram_data = beat_q;
  assign mf_write = complete & ~hold;
  assign mf_address = index[5:0];
  assign mf_data = {low_group_q, index, beat_q[HALF_W-1:0], low_data_q};

  // synchronization
  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      sync_q <= 1'b0;
    end else if (resume_q || (!sync_q && take_gram && !hold)) begin
      sync_q <= 1'b1;
    end
    if (!rst_n) begin
      sync_bank_q <= 1'b0;
    end else if (resync) begin
      sync_bank_q <= resync_bank;
    end else if (!sync_q && !resume_q && take_gram && !hold) begin
      sync_bank_q <= slot_bit;
    end
  end

  // a resync to a bank whose word 0 this receiver already took since it
  // synchronized keeps that gram and resumes a cycle later; links whose word 0
  // came a few cycles apart would otherwise never align
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_q <= '0;
      resume_q <= 1'b0;
    end else begin
      resume_q <= resync & word0_q[resync_bank];
      if (resync) begin
        word0_q <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (gram_write[b] && word_address == '0 && synced) begin
            word0_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  // A matched-filter word belongs to the slot whose Gram this link has
  // started on the bank of its slot bit, because a link sends a slot's Gram
  // before its words. The mark clears while the bank is open and holds no
  // word of its next slot, so that words of a drained slot, of a slot dropped
  // by a resync and of the slot before a core reset are discarded.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        started_q[b] <= 1'b0;
      end else if (resync) begin
        started_q[b] <= resync_bank == 1'(b) && word0_q[b];
      end else if (gram_write[b]) begin
        started_q[b] <= 1'b1;
      end else if (fresh[b]) begin
        started_q[b] <= 1'b0;
      end
    end
  end

  // word assembly
  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      low_valid_q <= 1'b0;
    end else if (take_mf && !hold) begin
      low_valid_q <= is_low;
    end
    if (take_mf && is_low) begin
      low_tag_q <= index;
      low_data_q <= beat_q[HALF_W-1:0];
      low_group_q <= beat_q[99:96];
    end
  end

  // order within a slot, kept for each bank until its next slot
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || resync || fresh[b]) begin
        last_valid_q[b] <= 1'b0;
      end else if (mf_write && slot_bit == 1'(b)) begin
        last_valid_q[b] <= 1'b1;
      end
      if (mf_write && slot_bit == 1'(b)) begin
        last_number_q[b] <= index[TAG_W-2:0];
      end
    end
  end

  // buffer occupancy, a new word wins over a free of the same entry
  logic [MF_ENTRIES-1:0] release_mask;
  logic [MF_ENTRIES-1:0] free_mask;
  logic [MF_ENTRIES-1:0] set_mask;

  // gated by their valids, because an unset entry field would spread an
  // unknown over every bit of the occupancy in four-state simulation
  assign release_mask = release_valid ? MF_ENTRIES'(1) << release_entry : '0;
  assign free_mask = free_valid ? MF_ENTRIES'(1) << free_entry : '0;
  assign set_mask = mf_write ? MF_ENTRIES'(1) << mf_address : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= (occupied_q & ~release_mask & ~free_mask) | set_mask;
    end
  end

  // Gram addresses written since the bank opened, and their count
  logic [1:0][GRAM_WORDS-1:0] written_q;
  logic [1:0]                 last_write_q;
  logic [7:0]                 last_address_q;
  logic [1:0]                 address_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_q <= '0;
    end else begin
      last_write_q <= gram_write;
    end
    last_address_q <= word_address;
  end

  // The map takes a write a cycle late to keep it off the hold path, so the
  // write of the cycle before is compared by address.
  for (genvar b = 0; b < 2; b++) begin : g_written
    assign address_new[b] = !written_q[b][word_address]
                            && !(last_write_q[b] && last_address_q == word_address);

    always_ff @(posedge clk) begin
      if (!rst_n || !bank_open[b]) begin
        written_q[b] <= '0;
        count_q[b] <= '0;
      end else begin
        if (last_write_q[b]) begin
          written_q[b][last_address_q] <= 1'b1;
        end
        if (gram_write[b] && address_new[b]) begin
          count_q[b] <= count_q[b] + 1'b1;
        end
      end
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
      corrupt <= 1'b0;
      discard <= 1'b0;
      stale <= 1'b0;
    end else begin
      arrive <= mf_write;
      corrupt <= drop_corrupt & ~hold;
      discard <= drop_discard & ~hold;
      stale <= take_mf & high_match & older & ~hold;
    end
    if (mf_write) begin
      arrive_tag <= index;
      arrive_group <= low_group_q;
    end
  end

  assign sync = sync_q;
  assign sync_bank = sync_bank_q;

endmodule
