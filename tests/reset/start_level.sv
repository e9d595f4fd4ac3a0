// Start pulse on the engine's synchronized reset for random-start runs.
`timescale 1ns/1ps
module start_level;

  // Hold core_reset_n high for 1 ps at time zero. A net that starts low then
  // falls once, as it does from X in a four-state simulation, so every
  // register on it takes its reset while rst_core_n is low. Without the
  // pulse the simulator waits for an edge that never comes, where silicon
  // acts on the level.
  initial begin
    force sagaing_pre.core_reset_n = 1'b1;
    #1ps;
    release sagaing_pre.core_reset_n;
  end

endmodule

bind sagaing_pre start_level start_level();
