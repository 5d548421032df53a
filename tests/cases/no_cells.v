// Bad netlist for the SLVT check, written by hand: a level whose netlist holds only a feed-through
module no_cells (a, y);
 input a;
 output y;

 assign y = a;
endmodule
