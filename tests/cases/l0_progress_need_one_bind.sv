// Line-0 progress checker told that every need is one word, as a tile 4 wide would give
bind ipred ipred_l0_progress u_l0_progress (
  .clk            (clk),
  .rst            (rst),
  .tile_clear     (u_intake.u_line0_staging.tile_clear),
  .wr_l0_valid    (u_intake.u_line0_staging.wr_l0_valid),
  .write_plane    (u_intake.u_line0_staging.write_plane),
  .write_row_end  (u_intake.u_line0_staging.write_row_end),
  .rows           (u_intake.u_line0_staging.g_progress[0].rows),
  .columns        (u_intake.u_line0_staging.g_progress[0].columns),
  .issue_valid    (u_sequencer.issue_valid),
  .issue_plane    (u_sequencer.issue_info.plane),
  .issue_top_edge (u_sequencer.issue_info.top_edge),
  .issue_y4       (u_sequencer.issue_info.y4),
  .issue_sby      (u_sequencer.issue_info.sby),
  .issue_need     (11'd1),
  .snap_pending   (u_sequencer.snap_pending[0]),
  .snap_in_use    (u_sequencer.plane_in_use[0]),
  .current_sby    (u_sequencer.current_sby),
  .snap_need      (11'd1)
);
