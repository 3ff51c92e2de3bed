// Induction proof that fec_solver gives the same outputs with one_error stuck at 1.
module solver_one_error (
  input         clk,
  input         rst_n,
  input         sd_valid_free,
  input  [79:0] sd_syndrome,
  input         sd_break
);

  // SOLVER SIGNALS
  // The proof script exposes these internal signals as ports, and adds corrected_mutant beside
  // corrected: the same expression with one_error read as 1. It also reads every clock gate as
  // an enable on clk, which is exact with test_enable low.
  wire        busy;
  wire [6:0]  step;
  wire        at_products;
  wire        at_select;
  wire        at_locator;
  wire        at_chien_load;
  wire        chien_active;
  wire        at_value_numerator;
  wire        at_value_quotient;
  wire        at_values;
  wire        check_active;
  wire [1:0]  check_index;
  wire        at_done;
  wire [1:0]  two_errors;
  wire [1:0]  one_error;
  wire [1:0]  first_syndrome_zero;
  wire [1:0]  corrected;
  wire [1:0]  corrected_mutant;
  wire [19:0] first_syndrome;
  wire [19:0] value1;

  // A new pair of syndromes arrives only while the solver is idle. fec_syndrome delivers one
  // pair per 198 cycles, and the RTL assertion solver_idle_at_start checks it in simulation.
  wire sd_valid = sd_valid_free && !busy;

  fec_solver u_solver (
    .clk                                   (clk),
    .rst_n                                 (rst_n),
    .test_enable                           (1'b0),
    .sd_valid                              (sd_valid),
    .sd_syndrome                           (sd_syndrome),
    .sd_break                              (sd_break),
    .sv_valid                              (),
    .sv_break                              (),
    .sv_uncorrectable                      (),
    .sv_error_valid                        (),
    .sv_position                           (),
    .sv_value                              (),
    .busy                                  (busy),
    .step                                  (step),
    .at_products                           (at_products),
    .at_select                             (at_select),
    .at_locator                            (at_locator),
    .at_chien_load                         (at_chien_load),
    .chien_active                          (chien_active),
    .at_value_numerator                    (at_value_numerator),
    .at_value_quotient                     (at_value_quotient),
    .at_values                             (at_values),
    .check_active                          (check_active),
    .check_index                           (check_index),
    .at_done                               (at_done),
    .\g_codeword[0].two_errors             (two_errors[0]),
    .\g_codeword[1].two_errors             (two_errors[1]),
    .\g_codeword[0].one_error              (one_error[0]),
    .\g_codeword[1].one_error              (one_error[1]),
    .\g_codeword[0].first_syndrome_zero    (first_syndrome_zero[0]),
    .\g_codeword[1].first_syndrome_zero    (first_syndrome_zero[1]),
    .\g_codeword[0].corrected              (corrected[0]),
    .\g_codeword[1].corrected              (corrected[1]),
    .\g_codeword[0].corrected_mutant       (corrected_mutant[0]),
    .\g_codeword[1].corrected_mutant       (corrected_mutant[1]),
    .\g_codeword[0].syndrome[0]            (first_syndrome[9:0]),
    .\g_codeword[1].syndrome[0]            (first_syndrome[19:10]),
    .\g_codeword[0].value1                 (value1[9:0]),
    .\g_codeword[1].value1                 (value1[19:10])
  );

  // PHASE
  // Cycles since the solver took its syndromes, 0 while idle.
  reg [7:0] phase = 8'd0;
  reg       started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      phase <= 8'd0;
    end else if (sd_valid) begin
      phase <= 8'd1;
    end else if (phase == 8'd115) begin
      phase <= 8'd0;
    end else if (phase != 8'd0) begin
      phase <= phase + 8'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // SCHEDULE
  always @* begin
    if (started) begin
      assert (phase <= 8'd115);
      assert (busy == (phase != 8'd0));
      assert (phase == 8'd0 || step == phase[6:0]);
      assert (at_products == (phase == 8'd1));
      assert (at_select == (phase == 8'd2));
      assert (at_locator == (phase == 8'd7));
      assert (at_chien_load == (phase == 8'd8));
      assert (chien_active == (phase >= 8'd9 && phase <= 8'd107));
      assert (at_value_numerator == (phase == 8'd108));
      assert (at_value_quotient == (phase == 8'd109));
      assert (at_values == (phase == 8'd110));
      assert (check_active == (phase >= 8'd111 && phase <= 8'd114));
      assert (!check_active || check_index == phase[1:0] + 2'd1);
      assert (at_done == (phase == 8'd115));
    end
  end

  // ERROR COUNT AND FIRST VALUE
  // With both error flags clear, S0 is zero (the determinant is zero and so is S0), and Y1 is
  // loaded from S0. corrected then fails on values_nonzero in both versions.
  for (genvar c = 0; c < 2; c++) begin : g_codeword
    always @* begin
      if (started) begin
        assert (phase < 8'd2 || first_syndrome_zero[c] == (first_syndrome[10*c +: 10] == 10'd0));
        assert (phase < 8'd3 || two_errors[c] || one_error[c] || first_syndrome_zero[c]);
        assert (phase < 8'd111 || two_errors[c] || value1[10*c +: 10] == first_syndrome[10*c +: 10]);
        assert (!at_done || corrected[c] == corrected_mutant[c]);
      end
    end
  end

endmodule
