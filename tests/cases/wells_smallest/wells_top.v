// wells_top.v : one cgra_tile placed alone in an otherwise empty top cell,
// the smallest case of the array's lvs wells finding (tests/cases/wells_smallest).
module wells_top ();
  cgra_tile u_tile ();
endmodule
