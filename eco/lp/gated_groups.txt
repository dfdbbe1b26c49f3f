u_pair.u_ring.shadow*
u_pair.u_ring.staging*
u_cfg.cfg0*
u_cfg.cfg1*
u_pair.u_xbar.wr_entry*
u_lane*.u_hist.touched*
u_pair.u_store*.rd_data*
u_scan.u_window.held_pair*
u_scan.u_window.east_pair*
u_cfg.stat_snapshot*
u_lane*.u_hist.snap_*
u_decision.count_*
u_decision.hold_*
u_pair.u_ring.ring_data*
u_pair.u_xbar.store_wr_addr*
u_scan.u_window.east_miss*
u_scan.u_window.window_*
u_scan.u_window.win_*
