// PHY model of one lane that plays a case file word by word on its recovered clock.
module mpa_tb_phy (
  input  logic        rx_clk,
  output logic [19:0] rxd
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 32768;

  logic [20:0] words [0:MAX_WORDS-1];   // bit 20 marks a line the file did not fill
  int          word_count = 0;
  int          next_word = 0;
  bit          playing = 1'b0;

  function automatic void load(string file_name);
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = 21'h100000;
    end
    $readmemh(file_name, words);
    word_count = 0;
    while (word_count < MAX_WORDS && !words[word_count][20]) begin
      word_count++;
    end
  endfunction

  // The line runs on while the recovered clock is stopped, so the words of
  // the missed edges are lost.
  task automatic skip(longint count);
    next_word = next_word + int'(count);
  endtask

  // The PHY cannot be held, so the file plays on every edge from the first
  // one, reset or not, and zeros follow its last word.
  initial begin
    rxd = 20'h00000;
  end

  always @(posedge rx_clk) begin
    if (playing) begin
      rxd <= (next_word < word_count) ? words[next_word][19:0] : 20'h00000;
      next_word <= next_word + 1;
    end
  end

endmodule
