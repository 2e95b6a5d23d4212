// A statement that is neither a declaration nor an instance
module cells_unreadable (input a, output y);
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  always @(a) y = a;
endmodule
