// Kit cell names used by the RTL

// Map the LVT clock gate onto the kit's behavioural model, which exists only under the RVT name
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R kit_cell (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );
endmodule
