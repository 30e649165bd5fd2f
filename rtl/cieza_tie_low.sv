// Tie-low cell

module cieza_tie_low (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L (low)
  );

endmodule
