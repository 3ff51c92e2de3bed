// Error positions and values of both codewords of a pair, in a fixed 116 cycles from the syndromes.
module fec_solver
  import mpa_pkg::*;
  import mpa_gf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 sd_valid,
  input  logic [1:0][3:0][9:0] sd_syndrome,
  input  logic                 sd_break,
  output logic                 sv_valid,
  output logic                 sv_break,
  output logic [1:0]           sv_uncorrectable,
  output logic [1:0][1:0]      sv_error_valid,
  output logic [1:0][1:0][7:0] sv_position,
  output logic [1:0][1:0][9:0] sv_value
);

  // SCHEDULE
  // Step n is the n-th cycle after sd_valid. Every load strobe below is a flop of its own, so that
  // only a buffer tree lies between the schedule and the wide registers it loads.
  localparam logic [6:0] STEP_LOCATOR = 7'd7;
  localparam logic [6:0] STEP_CHIEN_LAST = 7'd9 + 7'(FRAME_WORDS / 2 - 1);

  localparam gf_map_t SQUARE = gf_frobenius_map(1);
  localparam gf_map_t FOURTH_POWER = gf_frobenius_map(2);
  localparam gf_map_t SIXTEENTH_POWER = gf_frobenius_map(4);
  localparam gf_map_t TIMES_ALPHA = gf_scale_map(1);
  localparam gf_map_t TIMES_ALPHA_2 = gf_scale_map(2);
  localparam gf_map_t DIVIDE_ALPHA = gf_scale_map(-1);
  localparam gf_map_t DIVIDE_ALPHA_2 = gf_scale_map(-2);
  localparam gf_map_t DIVIDE_ALPHA_4 = gf_scale_map(-4);

  logic       busy;
  logic [6:0] step;
  logic       at_products;      // step 1
  logic       at_select;        // step 2
  logic       at_locator;       // step 7
  logic       at_chien_load;    // step 8
  logic       chien_active;     // steps 9 to 107
  logic       at_value_numerator;
  logic       at_value_quotient;
  logic       at_values;
  logic       check_active;     // steps 111 to 114
  logic [1:0] check_index;
  logic       at_done;          // step 115

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      at_products <= 1'b0;
      at_select <= 1'b0;
      at_locator <= 1'b0;
      at_chien_load <= 1'b0;
      chien_active <= 1'b0;
      at_value_numerator <= 1'b0;
      at_value_quotient <= 1'b0;
      at_values <= 1'b0;
      check_active <= 1'b0;
      check_index <= '0;
      at_done <= 1'b0;
    end else begin
      if (sd_valid) begin
        busy <= 1'b1;
        step <= 7'd1;
      end else if (busy) begin
        step <= step + 7'd1;
        if (at_done) begin
          busy <= 1'b0;
        end
      end

      at_products <= sd_valid;
      at_select <= at_products;
      at_locator <= busy && step == STEP_LOCATOR - 7'd1;
      at_chien_load <= at_locator;
      chien_active <= at_chien_load || (chien_active && step != STEP_CHIEN_LAST);
      at_value_numerator <= chien_active && step == STEP_CHIEN_LAST;
      at_value_quotient <= at_value_numerator;
      at_values <= at_value_quotient;
      check_active <= at_values || (check_active && check_index != 2'd3);
      check_index <= at_values ? 2'd0 : check_index + 2'd1;
      at_done <= check_active && check_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (sd_valid) begin
      sv_break <= sd_break;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_codeword

    // SYNDROMES
    gf_t  syndrome [4];
    logic syndrome_clk;

    mpa_clock_gate u_syndrome_gate (
      .clk         (clk),
      .enable      (sd_valid),
      .test_enable (test_enable),
      .gated_clk   (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
      for (int j = 0; j < 4; j++) begin
        syndrome[j] <= sd_syndrome[c][j];
      end
    end

    // LOCATOR NUMERATORS AND DENOMINATOR
    gf_t determinant;           // S0 S2 + S1^2
    gf_t numerator_linear;      // S0 S3 + S1 S2
    gf_t numerator_square;      // S2^2 + S1 S3
    logic syndrome_zero;
    logic first_syndrome_zero;
    logic products_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        syndrome_zero <= 1'b1;
        first_syndrome_zero <= 1'b1;
      end else if (at_products) begin
        syndrome_zero <= syndrome[0] == '0 && syndrome[1] == '0 && syndrome[2] == '0 && syndrome[3] == '0;
        first_syndrome_zero <= syndrome[0] == '0;
      end
    end

    mpa_clock_gate u_products_gate (
      .clk         (clk),
      .enable      (at_products),
      .test_enable (test_enable),
      .gated_clk   (products_clk)
    );

    always_ff @(posedge products_clk) begin
      determinant <= gf_mul(syndrome[0], syndrome[2]) ^ gf_apply(SQUARE, syndrome[1]);
      numerator_linear <= gf_mul(syndrome[0], syndrome[3]) ^ gf_mul(syndrome[1], syndrome[2]);
      numerator_square <= gf_apply(SQUARE, syndrome[2]) ^ gf_mul(syndrome[1], syndrome[3]);
    end

    // ERROR COUNT
    // With one error the locator is 1 + (S1/S0) x, so both cases share one division.
    logic two_errors;
    logic one_error;
    logic clean;
    gf_t  locator_numerator1;
    gf_t  locator_numerator2;
    gf_t  chain_input;
    logic numerators_clk;
    logic chain_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        two_errors <= 1'b0;
        one_error <= 1'b0;
        clean <= 1'b1;
      end else if (at_select) begin
        two_errors <= determinant != '0;
        one_error <= determinant == '0 && !first_syndrome_zero;
        clean <= syndrome_zero;
      end
    end

    mpa_clock_gate u_numerators_gate (
      .clk         (clk),
      .enable      (at_select),
      .test_enable (test_enable),
      .gated_clk   (numerators_clk)
    );

    always_ff @(posedge numerators_clk) begin
      locator_numerator1 <= (determinant != '0) ? numerator_linear : syndrome[1];
      locator_numerator2 <= (determinant != '0) ? numerator_square : '0;
    end

    // INVERSE
    // a^-1 = (a^511)^2, from a^3, a^15 and a^255. The chain divides by the determinant (or S0)
    // first and then by the locator coefficient L1, which equals X1 + X2 when both roots are found.
    gf_t power_3;
    gf_t power_15;
    gf_t power_255;
    gf_t power_511;
    gf_t inverse;
    gf_t locator1;
    gf_t locator2;
    logic locator_clk;

    mpa_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (at_select || at_chien_load),
      .test_enable (test_enable),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      if (at_select) begin
        chain_input <= (determinant != '0) ? determinant : syndrome[0];
      end else begin
        chain_input <= locator1;
      end
    end

    always_ff @(posedge clk) begin
      if (busy) begin
        power_3 <= gf_mul(gf_apply(SQUARE, chain_input), chain_input);
        power_15 <= gf_mul(gf_apply(FOURTH_POWER, power_3), power_3);
        power_255 <= gf_mul(gf_apply(SIXTEENTH_POWER, power_15), power_15);
        power_511 <= gf_mul(gf_apply(SQUARE, power_255), chain_input);
      end
    end

    assign inverse = gf_apply(SQUARE, power_511);

    // LOCATOR
    mpa_clock_gate u_locator_gate (
      .clk         (clk),
      .enable      (at_locator),
      .test_enable (test_enable),
      .gated_clk   (locator_clk)
    );

    always_ff @(posedge locator_clk) begin
      locator1 <= gf_mul(locator_numerator1, inverse);
      locator2 <= gf_mul(locator_numerator2, inverse);
    end

    // CHIEN SEARCH
    // Two positions a cycle: d = 2k and 2k + 1, position 197 - d, locator evaluated at alpha^-d.
    gf_t        term1;
    gf_t        term2;
    gf_t        location;
    logic [7:0] position;
    logic       root_even;
    logic       root_odd;
    logic [1:0] root_count;
    gf_t [1:0]       root_location;
    logic [1:0][7:0] root_position;
    logic       first_root_load;
    logic       first_root_even;
    logic       second_root_load;
    logic       second_root_even;
    logic       first_root_clk;
    logic       second_root_clk;

    assign root_even = (gf_t'(1) ^ term1 ^ term2) == '0;
    assign root_odd = (gf_t'(1) ^ gf_apply(DIVIDE_ALPHA, term1) ^ gf_apply(DIVIDE_ALPHA_2, term2)) == '0;

    always_ff @(posedge clk) begin
      if (at_chien_load) begin
        term1 <= locator1;
        term2 <= locator2;
        location <= gf_t'(1);
        position <= 8'(FRAME_WORDS - 1);
      end else if (chien_active) begin
        term1 <= gf_apply(DIVIDE_ALPHA_2, term1);
        term2 <= gf_apply(DIVIDE_ALPHA_4, term2);
        location <= gf_apply(TIMES_ALPHA_2, location);
        position <= position - 8'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        root_count <= '0;
      end else if (at_chien_load) begin
        root_count <= '0;
      end else if (chien_active) begin
        root_count <= root_count + 2'(root_even) + 2'(root_odd);
      end
    end

    // ROOTS
    // The first root found goes to slot 0 and the second to slot 1, the even position first
    // when both of a cycle's positions are roots.
    assign first_root_even = root_even && root_count == 2'd0;
    assign first_root_load = chien_active && (first_root_even || (root_odd && root_count == 2'd0));
    assign second_root_even = root_even && root_count == 2'd1;
    assign second_root_load = chien_active && (second_root_even || (root_odd && (root_count == 2'd1 || root_even)));

    mpa_clock_gate u_first_root_gate (
      .clk         (clk),
      .enable      (first_root_load),
      .test_enable (test_enable),
      .gated_clk   (first_root_clk)
    );

    always_ff @(posedge first_root_clk) begin
      if (first_root_even) begin
        root_location[0] <= location;
        root_position[0] <= position;
      end else begin
        root_location[0] <= gf_apply(TIMES_ALPHA, location);
        root_position[0] <= position - 8'd1;
      end
    end

    mpa_clock_gate u_second_root_gate (
      .clk         (clk),
      .enable      (second_root_load),
      .test_enable (test_enable),
      .gated_clk   (second_root_clk)
    );

    always_ff @(posedge second_root_clk) begin
      if (second_root_even) begin
        root_location[1] <= location;
        root_position[1] <= position;
      end else begin
        root_location[1] <= gf_apply(TIMES_ALPHA, location);
        root_position[1] <= position - 8'd1;
      end
    end

    // ERROR VALUES
    // Y1 = (S1 + S0 X2) / (X1 + X2) and Y2 = S0 + Y1, or Y1 = S0 for one error.
    gf_t  value_numerator;
    gf_t  value_quotient;
    gf_t  value1;
    gf_t  value2;
    logic numerator_clk;
    logic quotient_clk;
    logic values_clk;

    mpa_clock_gate u_numerator_gate (
      .clk         (clk),
      .enable      (at_value_numerator),
      .test_enable (test_enable),
      .gated_clk   (numerator_clk)
    );

    always_ff @(posedge numerator_clk) begin
      value_numerator <= syndrome[1] ^ gf_mul(syndrome[0], root_location[1]);
    end

    mpa_clock_gate u_quotient_gate (
      .clk         (clk),
      .enable      (at_value_quotient),
      .test_enable (test_enable),
      .gated_clk   (quotient_clk)
    );

    always_ff @(posedge quotient_clk) begin
      value_quotient <= gf_mul(value_numerator, inverse);
    end

    mpa_clock_gate u_values_gate (
      .clk         (clk),
      .enable      (at_values),
      .test_enable (test_enable),
      .gated_clk   (values_clk)
    );

    always_ff @(posedge values_clk) begin
      value1 <= two_errors ? value_quotient : syndrome[0];
      value2 <= two_errors ? syndrome[0] ^ value_quotient : '0;
    end

    // SYNDROME REPRODUCTION
    // The proposed errors must give back every syndrome, S_j = Y1 X1^j + Y2 X2^j.
    gf_t  term_first;
    gf_t  term_second;
    gf_t  expected;
    logic reproduced;
    logic terms_clk;

    always_comb begin
      expected = syndrome[0];
      for (int j = 1; j < 4; j++) begin
        if (check_index == 2'(j)) begin
          expected = syndrome[j];
        end
      end
    end

    mpa_clock_gate u_terms_gate (
      .clk         (clk),
      .enable      (at_values || check_active),
      .test_enable (test_enable),
      .gated_clk   (terms_clk)
    );

    always_ff @(posedge terms_clk) begin
      if (at_values) begin
        term_first <= two_errors ? value_quotient : syndrome[0];
        term_second <= two_errors ? syndrome[0] ^ value_quotient : '0;
      end else begin
        term_first <= gf_mul(term_first, root_location[0]);
        term_second <= gf_mul(term_second, root_location[1]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reproduced <= 1'b0;
      end else if (check_active) begin
        reproduced <= (check_index == 2'd0 || reproduced) && (term_first ^ term_second) == expected;
      end
    end

    // DECISION
    // A two-error locator needs two roots in positions 0 to 197, so L2 = 0 leaves the codeword uncorrectable.
    logic roots_complete;
    logic values_nonzero;
    logic corrected;
    logic result_clk;

    assign roots_complete = two_errors ? root_count == 2'd2 : root_count == 2'd1;
    assign values_nonzero = value1 != '0 && (!two_errors || value2 != '0);
    assign corrected = (two_errors || one_error) && roots_complete && values_nonzero && reproduced;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sv_uncorrectable[c] <= 1'b0;
        sv_error_valid[c] <= '0;
      end else if (at_done) begin
        sv_uncorrectable[c] <= !clean && !corrected;
        sv_error_valid[c] <= corrected ? {two_errors, 1'b1} : 2'b00;
      end
    end

    mpa_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (!rst_n || at_done),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!rst_n) begin
        sv_position[c] <= '0;
        sv_value[c] <= '0;
      end else begin
        sv_position[c][0] <= corrected ? root_position[0] : '0;
        sv_value[c][0] <= corrected ? value1 : '0;
        sv_position[c][1] <= (corrected && two_errors) ? root_position[1] : '0;
        sv_value[c][1] <= (corrected && two_errors) ? value2 : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= at_done;
    end
  end

  // CHECKS
  // Random starts can clock the design at time zero, before any reset has acted, so no check
  // is made then.
  solver_idle_at_start: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
    !(sd_valid && busy));

endmodule
