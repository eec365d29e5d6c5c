module mud_seq_arrival
  import mud_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            arrive,
  input  logic [3:0][TAG_W-1:0] arrive_tag,
  input  logic [3:0][3:0]       arrive_group,
  input  logic [3:0]            drop,

  input  logic                  cur_bank,
  input  logic [12:0]           hol,
  input  logic                  retire,
  input  logic                  switch_slot,

  output logic [3:0]            hol_present,
  output logic [3:0]            hol_passed,
  output logic [3:0]            hol_group,
  output logic                  hol_group_bad
);

  logic [MF_ENTRIES-1:0] hol_select;
  logic                  retire_q;
  logic [5:0]            retire_entry;
  logic [3:0]            retire_tiles;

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
    retire_tiles <= hol_present;
  end

  logic [3:0][3:0] group_at_hol;

  // per tile: entry records and progress
  for (genvar k = 0; k < 4; k++) begin : g_tile
    logic [TAG_W-1:0]      tag;
    logic [5:0]            entry;
    // an entry can hold the head-of-line RE, the RE 64 later or an RE of the
    // next slot, so it keeps the slot bit and RE number bit 6
    logic [MF_ENTRIES-1:0] held;
    logic [MF_ENTRIES-1:0] held_bank;
    logic [MF_ENTRIES-1:0] held_high;
    logic [3:0]            group [MF_ENTRIES];
    logic                  progress_valid;
    logic [TAG_W-1:0]      progress;

    assign tag = arrive_tag[k];
    assign entry = tag[5:0];

    always_ff @(posedge clk) begin
      if (!rst_n || drop[k]) begin
        held <= '0;
      end else begin
        if (retire_q && retire_tiles[k]) begin
          held[retire_entry] <= 1'b0;
        end
        if (arrive[k]) begin
          held[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrive[k]) begin
        held_bank[entry] <= tag[TAG_W-1];
        held_high[entry] <= tag[6];
        group[entry] <= arrive_group[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || drop[k]) begin
        progress_valid <= 1'b0;
      end else if (arrive[k]) begin
        progress_valid <= !(switch_slot && tag[TAG_W-1] == cur_bank);
      end else if (switch_slot && progress[TAG_W-1] == cur_bank) begin
        progress_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive[k]) begin
        progress <= tag;
      end
    end

    // head-of-line status, one cycle behind the records
    logic held_at_hol;
    logic bank_at_hol;
    logic high_at_hol;
    logic present_q;
    logic passed_q;

    // the entry's bits are selected before they are compared, which keeps
    // cur_bank and hol[6] off the 64-entry trees
    assign held_at_hol = |(hol_select & held);
    assign bank_at_hol = |(hol_select & held_bank);
    assign high_at_hol = |(hol_select & held_high);

    always_comb begin
      group_at_hol[k] = '0;
      for (int e = 0; e < MF_ENTRIES; e++) begin
        group_at_hol[k] = group_at_hol[k] | (group[e] & {4{hol_select[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present_q <= 1'b0;
        passed_q <= 1'b0;
      end else begin
        present_q <= held_at_hol && bank_at_hol == cur_bank && high_at_hol == hol[6];
        passed_q <= progress_valid
                    && (progress[TAG_W-1] != cur_bank || progress[12:0] > hol);
      end
    end

    assign hol_present[k] = present_q;
    assign hol_passed[k] = passed_q;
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

endmodule
