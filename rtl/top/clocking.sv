module clocks (
  input  logic crossing_clock,
  input  logic osc_25mhz,

  input  logic crossing_pll_reset,
  input  logic ethernet_pll_reset,
  input  logic edge_stop,
  input  logic divider_reset,

  output logic clock_reference,
  output logic clock_edge_left,
  output logic clock_edge_right,
  output logic clock_word_left,
  output logic clock_word_right,
  output logic clock_core,
  output logic crossing_locked,

  output logic clock_ethernet,
  output logic clock_ethernet_90,
  output logic ethernet_locked,

  output logic clock_monitor
);

  logic pll_edge;
  logic bridge_edge;

  // crossing pll, vco 480.96 MHz
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (6),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (2),
    .CLKOP_CPHASE    (1),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (0)
  ) crossing_pll (
    .CLKI         (crossing_clock),
    .CLKFB        (pll_edge),
    .RST          (crossing_pll_reset),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_edge),
    .CLKOS        (clock_core),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (crossing_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // left edge and word clocks
  ECLKSYNCB edge_sync_left (
    .ECLKI (pll_edge),
    .STOP  (edge_stop),
    .ECLKO (clock_edge_left)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider_left (
    .CLKI    (clock_edge_left),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clock_word_left)
  );

  // right edge and word clocks
  ECLKBRIDGECS bridge (
    .CLK0   (pll_edge),
    .CLK1   (pll_edge),
    .SEL    (1'b0),
    .ECSOUT (bridge_edge)
  );

  ECLKSYNCB edge_sync_right (
    .ECLKI (bridge_edge),
    .STOP  (edge_stop),
    .ECLKO (clock_edge_right)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider_right (
    .CLKI    (clock_edge_right),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clock_word_right)
  );

  // ethernet pll, vco 625 MHz
  // CLKOS is set 1.25 vco cycles (2 ns) after CLKOP, which is 90 degrees at 125 MHz.
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (5),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (2)
  ) ethernet_pll (
    .CLKI         (osc_25mhz),
    .CLKFB        (clock_ethernet),
    .RST          (ethernet_pll_reset),
    .STDBY        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clock_ethernet),
    .CLKOS        (clock_ethernet_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (ethernet_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // crossing clock pad on a global clock
  // The buffer is instantiated here because nextpnr promotes a clock to a
  // global only from five clock loads, and the monitor's divider has four.
  DCCA reference_buffer (
    .CLKI (crossing_clock),
    .CE   (1'b1),
    .CLKO (clock_reference)
  );

  assign clock_monitor = osc_25mhz;

endmodule
