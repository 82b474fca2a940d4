// Four-state bench state, read by the cell model

package fourstate_pkg;
  bit checking = 1'b0;
  int unknown_enables = 0;
endpackage
