// Circular buffer of frame words in the FEC SRAM, three words to an SRAM word.
module fec_buffer
  import mpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fw_valid,
  input  logic [19:0] fw_word,
  input  logic [7:0]  fw_index,
  input  logic        sv_valid,
  output logic        bf_valid,
  output logic [19:0] bf_word,
  output logic [7:0]  bf_index
);

  localparam logic [7:0] LAST_INDEX = 8'(FRAME_WORDS - 1);
  localparam int PAIR_WORDS = FRAME_WORDS / 3;
  localparam logic [6:0] LAST_PAIR_WORD = 7'(PAIR_WORDS - 1);

  // The next pair overwrites word 0 of this pair 189 cycles after its last write at the earliest.
  // Read-out is held to 186 cycles less the three-cycle read pipeline.
  localparam int READ_LIMIT = 186 - 3;

  // PACKING
  logic [1:0]  pack_column;
  logic [1:0]  column;
  logic [39:0] pack_low;
  logic [6:0]  frame_base;      // buffer word 0 of the frame being written
  logic [6:0]  pair_base;       // buffer word 0 of the last complete pair
  logic [6:0]  write_word;
  logic        frame_end;

  // A discarded frame never reaches its last word, so frame_base stays and the next frame overwrites it.
  assign column = (fw_index == '0) ? 2'd0 : pack_column;
  assign frame_end = fw_valid && fw_index == LAST_INDEX;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_column <= '0;
      write_word <= '0;
      frame_base <= '0;
      pair_base <= '0;
    end else if (fw_valid) begin
      pack_column <= (column == 2'd2) ? 2'd0 : column + 2'd1;
      if (fw_index == '0) begin
        write_word <= '0;
      end else if (column == 2'd2) begin
        write_word <= write_word + 7'd1;
      end

      if (frame_end) begin
        pair_base <= frame_base;
        frame_base <= frame_base + 7'(PAIR_WORDS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fw_valid && column == 2'd0) begin
      pack_low[19:0] <= fw_word;
    end
    if (fw_valid && column == 2'd1) begin
      pack_low[39:20] <= fw_word;
    end
  end

  // WRITE PORT
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= fw_valid && column == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (fw_valid && column == 2'd2) begin
      wr_addr <= frame_base + write_word;
      wr_data <= {4'b0, fw_word, pack_low};
    end
  end

  // READ SEQUENCE
  logic        read_active;
  logic [1:0]  read_phase;
  logic [6:0]  read_word;
  logic        rd_en;
  logic [6:0]  rd_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] rd_data;         // bits 63:60 are written as zero
  // verilator lint_on UNUSEDSIGNAL

  assign rd_en = read_active && read_phase == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_phase <= '0;
      read_word <= '0;
      rd_addr <= '0;
    end else if (sv_valid) begin
      read_active <= 1'b1;
      read_phase <= '0;
      read_word <= '0;
      rd_addr <= pair_base;
    end else if (read_active) begin
      read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
      if (rd_en) begin
        rd_addr <= rd_addr + 7'd1;
        read_word <= read_word + 7'd1;
        if (read_word == LAST_PAIR_WORD) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  mpa_sram_1r1w_128x64 u_sram (
    .test_enable (test_enable),
    .wr_clk  (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // UNPACKING
  // Read data holds until the next read, three cycles later, so its three words are taken straight from it.
  logic [2:0] unpack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack <= '0;
      bf_valid <= 1'b0;
      bf_index <= '0;
    end else begin
      unpack <= {unpack[1:0], rd_en};
      bf_valid <= |unpack;
      if (|unpack) begin
        bf_index <= (bf_valid && bf_index != LAST_INDEX) ? bf_index + 8'd1 : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unpack[0]) begin
      bf_word <= rd_data[19:0];
    end else if (unpack[1]) begin
      bf_word <= rd_data[39:20];
    end else if (unpack[2]) begin
      bf_word <= rd_data[59:40];
    end
  end

  // CHECKS
  logic       pair_closing;     // the write in flight is the last word of a pair
  logic [7:0] pair_age;         // edges since the last write of the pair awaiting read-out

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_closing <= 1'b0;
      pair_age <= '0;
    end else begin
      pair_closing <= frame_end;
      if (pair_closing) begin
        pair_age <= 8'd1;
      end else if (pair_age != '1) begin
        pair_age <= pair_age + 8'd1;
      end
    end
  end

  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  read_in_time: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !(rd_en && read_word == '0) || pair_age <= 8'(READ_LIMIT));

  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !(rd_en && wr_en && rd_addr == wr_addr));

  read_idle_at_start: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !(sv_valid && read_active));

endmodule
