module reset_select (
  input  logic test_mode,
  input  logic rst_n,
  input  logic first_n,
  input  logic second_n,
  output logic rst,
  output logic rst_next
);

  logic test_mode_n;

  // Library cells, so that synthesis cannot merge the bypass into the reset gates behind it. With
  // test_mode held at 0 the timer then sees both AOI22 arcs from rst_n closed.
  INVx1_ASAP7_75t_R test_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_R select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (second_n),
    .Y  (rst)
  );

  AOI22x1_ASAP7_75t_R select_next (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (first_n),
    .Y  (rst_next)
  );

endmodule
