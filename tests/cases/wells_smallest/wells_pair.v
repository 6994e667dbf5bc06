// wells_pair.v : two cgra_tile instances side by side, at the array's
// column pitch, in an otherwise empty top cell (tests/cases/wells_smallest).
module wells_top ();
  cgra_tile u_tile ();
  cgra_tile u_tile_1 ();
endmodule
