module macro_clock_check (
  input logic clk,
  input logic ce_in
);

  // Sign-off's mutant runs flatten the design above the SRAM models, so this check sits in the
  // models themselves: an SRAM clock edge without chip enable is a gate opened while the SRAM is idle.
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      $error("GATING ERROR: %m clocked while idle");
    end
  end

endmodule

bind fakeram_256x64 macro_clock_check u_macro_clock_check (.*);
bind fakeram7_256x32 macro_clock_check u_macro_clock_check (.*);
