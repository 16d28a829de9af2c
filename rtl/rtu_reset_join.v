// Joins two active-low reset inputs ahead of the reset synchronizers.
module rtu_reset_join (
  input  first_n,
  input  second_n,
  output reset_n
);

  // One library gate, so that the asynchronous reset path holds no logic
  // that synthesis could restructure or duplicate.
  AND2x2_ASAP7_75t_R u_join (
    .A (first_n),
    .B (second_n),
    .Y (reset_n)
  );

endmodule
