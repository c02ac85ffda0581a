// ----------------------------------------------------------------------------
// late_flops.sv
// Cell flip-flops that take late input changes at random
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Common flop
// ----------------------------------------------------------------------------

// An input that changed less than the window before the edge gives the
// value it had at the start of the window or the new one, at random. The
// clock-to-output of 1 ns keeps a flop behind a clock gate from taking the
// new value of a flop on the gate's own clock at the same edge.
module late_flop (
  input  wire clock,
  input  wire data,
  input  wire enable,
  input  wire clear_n,
  input  wire preset_n,
  output reg  q
);
  import late_sampling::*;

  localparam realtime CLOCK_TO_Q = 1.0;
  localparam int      HISTORY    = 4;

  int unsigned identity;
  wire         next_value;
  logic        last_value;
  logic        earlier;
  logic        taken;
  realtime     change_time [HISTORY];
  logic        value_before [HISTORY];
  int          newest;

  initial begin
    identity = name_hash($sformatf("%m"));
    foreach (change_time[i]) change_time[i] = -1.0e9;
  end

  assign next_value = enable ? data : q;

  // Recent changes, those of one time step taken as one
  always @(next_value) begin
    if (change_time[newest] != $realtime) begin
      newest = (newest + 1) % HISTORY;
      change_time[newest]  = $realtime;
      value_before[newest] = last_value;
    end
    last_value = next_value;
  end

  // Value at the start of the window
  function automatic logic value_at(realtime moment);
    logic value = next_value;
    for (int age = 0; age < HISTORY; age++) begin
      int slot = (newest - age + HISTORY) % HISTORY;
      if (change_time[slot] <= moment) break;
      value = value_before[slot];
    end
    return value;
  endfunction

  always @(posedge clock or negedge clear_n or negedge preset_n) begin
    if (!clear_n) begin
      q <= #(CLOCK_TO_Q) 1'b0;
    end else if (!preset_n) begin
      q <= #(CLOCK_TO_Q) 1'b1;
    end else begin
      taken = next_value;
      if (change_time[newest] > $realtime - window) begin
        earlier = value_at($realtime - window);
        if (!$isunknown({earlier, next_value}) && earlier != next_value) begin
          if (take_old(identity, $realtime)) taken = earlier;
          if (trace) $display("Late sample %0.3f ns, %0.3f ns after the change, %s: took %b, was %b", $realtime,
                              $realtime - change_time[newest], $sformatf("%m"), taken, earlier);
        end
      end
      q <= #(CLOCK_TO_Q) taken;
    end
  end
endmodule

// ----------------------------------------------------------------------------
// Cells
// ----------------------------------------------------------------------------

module sky130_fd_sc_hd__dfxtp_1 (output wire Q, input wire CLK, input wire D);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(1'b1), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__dfxtp_2 (output wire Q, input wire CLK, input wire D);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(1'b1), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__dfxtp_4 (output wire Q, input wire CLK, input wire D);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(1'b1), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__edfxtp_1 (output wire Q, input wire CLK, input wire D, input wire DE);
  late_flop core (.clock(CLK), .data(D), .enable(DE), .clear_n(1'b1), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__dfrtp_1 (output wire Q, input wire CLK, input wire D, input wire RESET_B);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(RESET_B), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__dfrtp_2 (output wire Q, input wire CLK, input wire D, input wire RESET_B);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(RESET_B), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__dfrtp_4 (output wire Q, input wire CLK, input wire D, input wire RESET_B);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(RESET_B), .preset_n(1'b1), .q(Q));
endmodule

module sky130_fd_sc_hd__dfstp_1 (output wire Q, input wire CLK, input wire D, input wire SET_B);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(1'b1), .preset_n(SET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfstp_2 (output wire Q, input wire CLK, input wire D, input wire SET_B);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(1'b1), .preset_n(SET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfstp_4 (output wire Q, input wire CLK, input wire D, input wire SET_B);
  late_flop core (.clock(CLK), .data(D), .enable(1'b1), .clear_n(1'b1), .preset_n(SET_B), .q(Q));
endmodule
