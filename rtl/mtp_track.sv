// MTP slot counting, slot allocation tables and per-VC tagging of data symbols.
module mtp_track (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // deskew
  input  logic         symbol_valid,
  input  logic [1:0]   symbol_tag,
  input  logic [23:0]  header_sync,     // lane 0 bits 31:8
  input  logic         header_act,      // lane 0 bit 0
  input  logic         realign,

  // allocation writes
  input  logic         alloc_write,
  input  logic [5:0]   alloc_slot,
  input  logic [5:0]   alloc_vc,

  // tags of the current symbol
  output logic         symbol_header,
  output logic         symbol_in_slot,
  output logic [5:0]   symbol_vc,

  // status
  output logic         mtp_locked,
  output logic [15:0]  loss_count
);

  import mpa_pkg::*;

  logic [63:0][5:0] pending_table;
  logic [63:0][5:0] active_table;
  logic [5:0]       slot;
  logic             act_pending;

  logic data_symbol;
  logic sync_found;
  logic lose;
  logic last_slot;
  logic pending_write;
  logic active_load;

  assign data_symbol = symbol_valid && symbol_tag == TAG_DATA;
  assign sync_found = header_sync == MTP_SYNC;
  assign last_slot = mtp_locked && data_symbol && slot == 6'd63;

  // SYMBOL TAGS
  // Out of lock a data symbol with the sync pattern is taken as slot 0.
  assign symbol_header = data_symbol && sync_found && (!mtp_locked || slot == 6'd0);
  assign symbol_in_slot = mtp_locked && data_symbol && slot != 6'd0;
  assign symbol_vc = active_table[slot];
  assign lose = mtp_locked && (realign || (data_symbol && slot == 6'd0 && !sync_found));

  // LOCK AND SLOT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtp_locked <= 1'b0;
      slot <= '0;
    end else if (realign) begin
      mtp_locked <= 1'b0;
    end else if (data_symbol) begin
      if (!mtp_locked) begin
        if (sync_found) begin
          mtp_locked <= 1'b1;
          slot <= 6'd1;
        end
      end else if (lose) begin
        mtp_locked <= 1'b0;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_count <= '0;
    end else if (lose && loss_count != 16'hFFFF) begin
      loss_count <= loss_count + 1'b1;
    end
  end

  // ACT
  // The header with ACT set only marks the change, and the pending table is
  // copied once the last slot of that MTP has been tagged, so that the new
  // allocation starts with the next MTP.
  always_ff @(posedge clk) begin
    if (!rst_n || lose) begin
      act_pending <= 1'b0;
    end else if (symbol_header && header_act) begin
      act_pending <= 1'b1;
    end else if (last_slot) begin
      act_pending <= 1'b0;
    end
  end

  // ALLOCATION TABLES
  // Each table has a gate for every four rows. A pending row keeps its row
  // select, because the table's gates open on any allocation write.
  assign pending_write = !rst_n || alloc_write;
  assign active_load = !rst_n || (last_slot && act_pending);

  for (genvar g = 0; g < 16; g++) begin : row_group
    logic pending_clk;
    logic active_clk;

    mpa_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_write),
      .test_enable (test_enable),
      .gated_clk   (pending_clk)
    );

    mpa_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (active_load),
      .test_enable (test_enable),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge pending_clk) begin
      for (int r = 0; r < 4; r++) begin
        if (!rst_n) begin
          pending_table[4*g + r] <= '0;
        end else if (alloc_slot == 6'(4*g + r)) begin
          pending_table[4*g + r] <= alloc_vc;
        end
      end
    end

    always_ff @(posedge active_clk) begin
      for (int r = 0; r < 4; r++) begin
        if (!rst_n) begin
          active_table[4*g + r] <= '0;
        end else begin
          active_table[4*g + r] <= pending_table[4*g + r];
        end
      end
    end
  end

endmodule
