// Controls of the synchronizer skew model, set by the testbench.
package fse_sync_skew;

  bit          enable = 1'b0;
  int unsigned seed = 1;
  int unsigned changes = 0;   // changes drawn while enabled
  int unsigned late = 0;      // of which passed one cycle late

endpackage
