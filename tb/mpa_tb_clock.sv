// Free-running testbench clock with its period and first edge set at run time.
module mpa_tb_clock (
  output logic clk = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime period = 1.0;
  realtime first_rise = 0.0;
  bit      running = 1'b0;
  longint  toggles = 0;
  bit      gated = 1'b0;         // held low, as a PHY stops its recovered clock
  longint  missed_rises = 0;
  int      schedule = 0;

  task automatic start(realtime period_ns, realtime first_rise_ns);
    period = period_ns;
    first_rise = first_rise_ns;
    running = 1'b1;
  endtask

  // A new schedule must start at least one old period ahead, so that the
  // edge already waited for passes unused before the first new one.
  task automatic restart(realtime period_ns, realtime first_rise_ns);
    period = period_ns;
    first_rise = first_rise_ns;
    toggles = 0;
    clk = 1'b0;
    schedule++;
  endtask

  // Each edge is placed from an absolute schedule rather than by adding a
  // rounded half period, so that a period 300 ppm off nominal keeps its
  // average frequency at a 1 ps time precision. A gated clock keeps the
  // schedule, so it comes back in its old phase.
  initial begin
    int waited;
    wait (running);
    forever begin
      waited = schedule;
      #(first_rise + toggles * period / 2.0 - $realtime);
      if (waited == schedule) begin
        if (toggles % 2 == 0 && gated) begin
          missed_rises++;
        end
        clk = toggles % 2 == 0 && !gated;
        toggles++;
      end
    end
  end

  function automatic longint rise_index(realtime stamp);
    return longint'((stamp - first_rise) / period);
  endfunction

  function automatic realtime rise_time(longint index);
    return first_rise + index * period;
  endfunction

endmodule
