`timescale 1ns / 1ps

// Every asynchronous reset in the core is the input or the output of a reset
// synchronizer. Each is held high for the first picosecond and then released to
// its driver, so that a reset that is low from time zero falls once and clears
// its flops before the first clock edge, as the clear acts by level in silicon.
// A force and release within one time step were seen to leave the core
// synchronizer uncleared, hence the 1 ps.
module reset_seeds_start;

  initial begin
    force sps_reset_sync.rst_n_in = 1'b1;
    force sps_reset_sync.rst_n_out = 1'b1;
    #0.001;
    release sps_reset_sync.rst_n_in;
    release sps_reset_sync.rst_n_out;
  end

endmodule

bind sps_reset_sync reset_seeds_start u_start ();
