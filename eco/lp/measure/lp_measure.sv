`define DUT dtt_sector_tb.dut

module lp_measure;

  import dtt_pkg::*;

  int unsigned clocks;
  int unsigned reset_clocks;
  int unsigned loads [string];
  int unsigned resets [string];
  int unsigned widths [string];
  string       sources [string];
  string       clock_names [string];
  string       order [$];

  // A clock counts as a load when its edge reaches the group and the group takes a new value or its reset.
  // An unknown enable is counted as a load.
  task automatic tally(string name, string clock_name, string source, int width, logic open, logic load, logic reset);
    if (!loads.exists(name)) begin
      order.push_back(name);
      loads[name] = 0;
      resets[name] = 0;
      widths[name] = width;
      sources[name] = source;
      clock_names[name] = clock_name;
    end
    if (open !== 1'b0 && (load !== 1'b0 || reset !== 1'b0)) begin
      loads[name]++;
    end
    if (reset !== 1'b0) begin
      resets[name]++;
    end
  endtask

  // per-bit loads of a group whose bits have their own enables, kept as bit-clocks
  task automatic tally_bits(string name, string clock_name, string source, int width, int count, logic reset);
    tally(name, clock_name, source, width, 1'b0, 1'b0, reset);
    loads[name] += count;
  endtask

  logic clk;
  logic rst;

  assign clk = `DUT.clk;
  assign rst = !`DUT.rst_sync_n;

  always @(posedge clk) begin
    clocks++;
    if (rst !== 1'b0) begin
      reset_clocks++;
    end
  end

  // configuration
  always @(posedge clk) begin
    tally("u_cfg.cfg0", "clk", "cfg_sync.sv capture && cfg_active", $bits(`DUT.u_cfg.cfg0),
          1'b1, `DUT.u_cfg.capture && `DUT.u_cfg.cfg_active, 1'b0);
    tally("u_cfg.cfg1", "clk", "cfg_sync.sv capture && !cfg_active", $bits(`DUT.u_cfg.cfg1),
          1'b1, `DUT.u_cfg.capture && !`DUT.u_cfg.cfg_active, 1'b0);
    tally("u_cfg.stat_snapshot", "clk", "cfg_sync.sv ack_pending && drained && req_sync", $bits(`DUT.u_cfg.stat_snapshot),
          1'b1, `DUT.u_cfg.ack_pending && `DUT.u_cfg.drained && `DUT.u_cfg.req_sync, !`DUT.u_cfg.rst_sync_n);
    tally("u_frame.xnum_pipe", "clk", "frame_ctrl.sv every clock", $bits(`DUT.u_frame.xnum_pipe),
          1'b1, 1'b1, !`DUT.u_frame.rst_sync_n);
  end

  // lanes
  task automatic lane_groups(
    string lane,
    logic gate_enable,
    logic lane_rst,
    logic scan_snap,
    logic scan_bank,
    logic scan_data,
    logic write_valid,
    logic write_bank,
    logic [5:0] write_bin,
    logic [3:0] rd_en,
    logic [3:0] wr_en
  );
    string gate;
    string rams [4] = '{"u_ram_b0_even", "u_ram_b0_odd", "u_ram_b1_even", "u_ram_b1_odd"};
    int touched_bits;

    gate = {lane, ".u_gate"};
    tally({lane, ".port_word"}, "clk", "trk_lane.sv every clock", $bits(`DUT.u_lane0.port_word),
          1'b1, 1'b1, 1'b0);
    tally({lane, ".{quality,cfg_sel,bank,d0,rinv,tanl,phi0,z0,lower_sum,lower_carry,upper_sum,upper_carry}_second"}, gate,
          "trk_lane.sv every gated clock",
          $bits(`DUT.u_lane0.quality_second) + $bits(`DUT.u_lane0.cfg_sel_second) + $bits(`DUT.u_lane0.bank_second)
          + $bits(`DUT.u_lane0.d0_second) + $bits(`DUT.u_lane0.rinv_second) + $bits(`DUT.u_lane0.tanl_second)
          + $bits(`DUT.u_lane0.phi0_second) + $bits(`DUT.u_lane0.z0_second)
          + $bits(`DUT.u_lane0.lower_sum_second) + $bits(`DUT.u_lane0.lower_carry_second)
          + $bits(`DUT.u_lane0.upper_sum_second) + $bits(`DUT.u_lane0.upper_carry_second),
          gate_enable, 1'b1, 1'b0);
    tally({lane, ".u_sqrt_*"}, gate, "isqrt.sv every gated clock", 2 * 83, gate_enable, 1'b1, 1'b0);
    tally({lane, ".fields_pipe"}, gate, "trk_lane.sv every gated clock", $bits(`DUT.u_lane0.fields_pipe),
          gate_enable, 1'b1, 1'b0);

    // first-touch map: whole group, each bank, and each bit
    tally({lane, ".u_hist.touched"}, "clk", "hist_update.sv scan_snap || write_valid",
          $bits(`DUT.u_lane0.u_hist.touched), 1'b1, scan_snap || write_valid, lane_rst);
    for (int k = 0; k < 2; k++) begin
      tally($sformatf("%s.u_hist.touched[%0d]", lane, k), "clk",
            $sformatf("hist_update.sv (scan_snap && scan_bank == %0d) || (write_valid && write_bank == %0d)", k, k),
            BINS, 1'b1, (scan_snap && scan_bank == 1'(k)) || (write_valid && write_bank == 1'(k)), lane_rst);
    end
    touched_bits = 0;
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < BINS; b++) begin
        if ((scan_snap && scan_bank == 1'(k)) || (write_valid && write_bank == 1'(k) && write_bin == 6'(b))) begin
          touched_bits++;
        end
      end
    end
    tally_bits({lane, ".u_hist.touched, per bit"}, "clk",
               "hist_update.sv per bit (scan_snap && scan_bank == k) || (write_valid && write_bank == k && write_bin == bin)",
               $bits(`DUT.u_lane0.u_hist.touched), lane_rst ? 2 * BINS : touched_bits, lane_rst);

    tally({lane, ".u_hist.{snap_even,snap_odd}"}, "clk", "hist_update.sv scan_snap || scan_data",
          $bits(`DUT.u_lane0.u_hist.snap_even) + $bits(`DUT.u_lane0.u_hist.snap_odd), 1'b1, scan_snap || scan_data, 1'b0);
    tally({lane, ".u_hist.last_word"}, "clk", "hist_update.sv every clock", $bits(`DUT.u_lane0.u_hist.last_word),
          1'b1, 1'b1, 1'b0);

    for (int r = 0; r < 4; r++) begin
      port({lane, ".u_hist.", rams[r], ".u_ram"}, rd_en[r], wr_en[r]);
    end
  endtask

  always @(posedge clk) begin
    lane_groups("u_lane0", `DUT.u_lane0.pipe_enable, !`DUT.u_lane0.rst_sync_n,
                `DUT.u_lane0.u_hist.scan_snap, `DUT.u_lane0.u_hist.scan_bank, `DUT.u_lane0.u_hist.scan_data,
                `DUT.u_lane0.u_hist.write_valid, `DUT.u_lane0.u_hist.write_bank, `DUT.u_lane0.u_hist.write_bin,
                {`DUT.u_lane0.u_hist.odd_rd_en[1], `DUT.u_lane0.u_hist.even_rd_en[1],
                 `DUT.u_lane0.u_hist.odd_rd_en[0], `DUT.u_lane0.u_hist.even_rd_en[0]},
                {`DUT.u_lane0.u_hist.odd_wr_en[1], `DUT.u_lane0.u_hist.even_wr_en[1],
                 `DUT.u_lane0.u_hist.odd_wr_en[0], `DUT.u_lane0.u_hist.even_wr_en[0]});
    lane_groups("u_lane1", `DUT.u_lane1.pipe_enable, !`DUT.u_lane1.rst_sync_n,
                `DUT.u_lane1.u_hist.scan_snap, `DUT.u_lane1.u_hist.scan_bank, `DUT.u_lane1.u_hist.scan_data,
                `DUT.u_lane1.u_hist.write_valid, `DUT.u_lane1.u_hist.write_bank, `DUT.u_lane1.u_hist.write_bin,
                {`DUT.u_lane1.u_hist.odd_rd_en[1], `DUT.u_lane1.u_hist.even_rd_en[1],
                 `DUT.u_lane1.u_hist.odd_rd_en[0], `DUT.u_lane1.u_hist.even_rd_en[0]},
                {`DUT.u_lane1.u_hist.odd_wr_en[1], `DUT.u_lane1.u_hist.even_wr_en[1],
                 `DUT.u_lane1.u_hist.odd_wr_en[0], `DUT.u_lane1.u_hist.even_wr_en[0]});
    lane_groups("u_lane2", `DUT.u_lane2.pipe_enable, !`DUT.u_lane2.rst_sync_n,
                `DUT.u_lane2.u_hist.scan_snap, `DUT.u_lane2.u_hist.scan_bank, `DUT.u_lane2.u_hist.scan_data,
                `DUT.u_lane2.u_hist.write_valid, `DUT.u_lane2.u_hist.write_bank, `DUT.u_lane2.u_hist.write_bin,
                {`DUT.u_lane2.u_hist.odd_rd_en[1], `DUT.u_lane2.u_hist.even_rd_en[1],
                 `DUT.u_lane2.u_hist.odd_rd_en[0], `DUT.u_lane2.u_hist.even_rd_en[0]},
                {`DUT.u_lane2.u_hist.odd_wr_en[1], `DUT.u_lane2.u_hist.even_wr_en[1],
                 `DUT.u_lane2.u_hist.odd_wr_en[0], `DUT.u_lane2.u_hist.even_wr_en[0]});
    lane_groups("u_lane3", `DUT.u_lane3.pipe_enable, !`DUT.u_lane3.rst_sync_n,
                `DUT.u_lane3.u_hist.scan_snap, `DUT.u_lane3.u_hist.scan_bank, `DUT.u_lane3.u_hist.scan_data,
                `DUT.u_lane3.u_hist.write_valid, `DUT.u_lane3.u_hist.write_bank, `DUT.u_lane3.u_hist.write_bin,
                {`DUT.u_lane3.u_hist.odd_rd_en[1], `DUT.u_lane3.u_hist.even_rd_en[1],
                 `DUT.u_lane3.u_hist.odd_rd_en[0], `DUT.u_lane3.u_hist.even_rd_en[0]},
                {`DUT.u_lane3.u_hist.odd_wr_en[1], `DUT.u_lane3.u_hist.even_wr_en[1],
                 `DUT.u_lane3.u_hist.odd_wr_en[0], `DUT.u_lane3.u_hist.even_wr_en[0]});
    gate("u_lane0.u_gate", `DUT.u_lane0.pipe_enable);
    gate("u_lane1.u_gate", `DUT.u_lane1.pipe_enable);
    gate("u_lane2.u_gate", `DUT.u_lane2.pipe_enable);
    gate("u_lane3.u_gate", `DUT.u_lane3.pipe_enable);
  end

  // register-file ports and existing gates
  int unsigned read_clocks [string];
  int unsigned write_clocks [string];
  int unsigned open_clocks [string];
  string       port_order [$];
  string       gate_order [$];

  task automatic port(string name, logic read, logic write);
    if (!read_clocks.exists(name)) begin
      port_order.push_back(name);
      read_clocks[name] = 0;
      write_clocks[name] = 0;
    end
    if (read !== 1'b0) begin
      read_clocks[name]++;
    end
    if (write !== 1'b0) begin
      write_clocks[name]++;
    end
  endtask

  task automatic gate(string name, logic enable);
    if (!open_clocks.exists(name)) begin
      gate_order.push_back(name);
      open_clocks[name] = 0;
    end
    if (enable !== 1'b0) begin
      open_clocks[name]++;
    end
  endtask

  // pair ring, crossbar and stores
  localparam int POSITIONS = 2 * TESTERS;

  always @(posedge clk) begin
    logic staging_any;
    logic shadow_any;
    logic [3:0] store_read;
    logic [3:0] store_write;

    staging_any = 1'b0;
    shadow_any = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      logic staging_load;
      logic shadow_load;
      staging_load = 1'b0;
      shadow_load = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        staging_load |= `DUT.u_pair.u_ring.stage_wr_en[l] && `DUT.u_pair.u_ring.stage_wr_position[l] == 5'(p);
      end
      for (int s = 0; s < 4; s++) begin
        shadow_load |= `DUT.u_pair.u_ring.shadow_wr_en[s] && `DUT.u_pair.u_ring.shadow_wr_position[s] == 5'(p);
      end
      staging_any |= staging_load;
      shadow_any |= shadow_load;
      tally($sformatf("u_pair.u_ring.staging[%0d]", p), "clk",
            "pair_ring.sv stage_wr_en[l] && stage_wr_position[l] == 5'(p)", 58, 1'b1, staging_load, 1'b0);
      tally($sformatf("u_pair.u_ring.shadow[%0d]", p), "clk",
            "pair_ring.sv shadow_wr_en[s] && shadow_wr_position[s] == 5'(p)", 60, 1'b1, shadow_load, 1'b0);
    end
    tally("u_pair.u_ring.staging", "clk", "pair_ring.sv any position", $bits(`DUT.u_pair.u_ring.staging),
          1'b1, staging_any, 1'b0);
    tally("u_pair.u_ring.shadow", "clk", "pair_ring.sv any position", $bits(`DUT.u_pair.u_ring.shadow),
          1'b1, shadow_any, 1'b0);

    // ring_data takes next_data in every clock, and next_data holds it unless the column moves
    tally("u_pair.u_ring.ring_data", "clk",
          "pair_ring.sv every clock; holds unless load_stage[column] || load_shadow[column] || rotate[column] (315-321)",
          $bits(`DUT.u_pair.u_ring.ring_data), 1'b1,
          |`DUT.u_pair.u_ring.load_stage || |`DUT.u_pair.u_ring.load_shadow || |`DUT.u_pair.u_ring.rotate, 1'b0);

    for (int s = 0; s < 4; s++) begin
      tally($sformatf("u_pair.u_xbar.{wr_entry,store_wr_addr}[%0d]", s), "clk", "track_xbar.sv wr_en_next[s]",
            $bits(`DUT.u_pair.u_xbar.wr_entry[0]) + $bits(`DUT.u_pair.u_xbar.store_wr_addr[0]),
            1'b1, `DUT.u_pair.u_xbar.wr_en_next[s], 1'b0);
    end
    tally("u_pair.u_xbar.{wr_entry,store_wr_addr}", "clk", "track_xbar.sv any wr_en_next[s]",
          $bits(`DUT.u_pair.u_xbar.wr_entry) + $bits(`DUT.u_pair.u_xbar.store_wr_addr),
          1'b1, |`DUT.u_pair.u_xbar.wr_en_next, 1'b0);
    tally("u_pair.u_seq.store_rd_addr", "clk", "pair_seq.sv every clock", $bits(`DUT.u_pair.u_seq.store_rd_addr),
          1'b1, 1'b1, 1'b0);

    store_read = {`DUT.u_pair.u_store3.rd_en, `DUT.u_pair.u_store2.rd_en, `DUT.u_pair.u_store1.rd_en, `DUT.u_pair.u_store0.rd_en};
    store_write = {`DUT.u_pair.u_store3.wr_en, `DUT.u_pair.u_store2.wr_en, `DUT.u_pair.u_store1.wr_en, `DUT.u_pair.u_store0.wr_en};
    tally("u_pair.u_store0.rd_data", "clk", "track_ram.sv read_pending", 64, 1'b1, `DUT.u_pair.u_store0.read_pending, 1'b0);
    tally("u_pair.u_store1.rd_data", "clk", "track_ram.sv read_pending", 64, 1'b1, `DUT.u_pair.u_store1.read_pending, 1'b0);
    tally("u_pair.u_store2.rd_data", "clk", "track_ram.sv read_pending", 64, 1'b1, `DUT.u_pair.u_store2.read_pending, 1'b0);
    tally("u_pair.u_store3.rd_data", "clk", "track_ram.sv read_pending", 64, 1'b1, `DUT.u_pair.u_store3.read_pending, 1'b0);
    for (int s = 0; s < 4; s++) begin
      port($sformatf("u_pair.u_store%0d.u_ram", s), store_read[s], store_write[s]);
    end
  end

  // pair testers
  for (genvar t = 0; t < TESTERS; t++) begin : g_tester
    always @(posedge clk) begin
      string name;
      logic open;
      name = $sformatf("u_pair.g_tester[%0d].u_tester", t);
      open = `DUT.u_pair.g_tester[t].u_tester.gate_enable;
      gate({name, ".u_clock_gate"}, open);
      tally({name, ".z_window"}, "clk", "pair_tester.sv z_window_load", 12, 1'b1,
            `DUT.u_pair.g_tester[t].u_tester.z_window_load, 1'b0);
      tally({name, ".s_min"}, "clk", "pair_tester.sv s_min_load", 10, 1'b1,
            `DUT.u_pair.g_tester[t].u_tester.s_min_load, 1'b0);
      tally({name, ".a_{backward,flip,angle_forward,angle_backward,dz_forward,dz_backward}"}, "clk",
            "pair_tester.sv every clock", 42, 1'b1, 1'b1, 1'b0);
      tally({name, ".{b,c,d}_*"}, {name, ".u_clock_gate"}, "pair_tester.sv-284 every gated clock", 351,
            open, 1'b1, !`DUT.u_pair.g_tester[t].u_tester.rst_sync_n);
    end
  end

  // window scan, all of it behind u_scan.u_gate but for the halo port registers
  always @(posedge clk) begin
    logic open;
    open = `DUT.u_scan.busy;
    gate("u_scan.u_gate", open);

    tally("u_scan.{halo_w_data,halo_e_data}", "clk", "hist_scan.sv every clock", 224, 1'b1, 1'b1, 1'b0);
    tally("u_scan.{halo_w_out_data,halo_e_out_data}", "clk", "hist_scan.sv every clock", 224, 1'b1, 1'b1,
          !`DUT.u_scan.rst_sync_n);
    tally("u_scan.{scan_xnum,scan_cfg_sel}", "u_scan.u_gate", "hist_scan.sv xend", 9, open, `DUT.u_scan.xend, 1'b0);
    tally("u_scan.{scan_bank,scan_addr}", "u_scan.u_gate", "hist_scan.sv start || scan_rd", 6, open,
          `DUT.u_scan.start || `DUT.u_scan.scan_rd, 1'b0);
    tally("u_scan.{half_even,half_odd}", "u_scan.u_gate", "hist_scan.sv every gated clock",
          $bits(`DUT.u_scan.half_even) + $bits(`DUT.u_scan.half_odd), open, 1'b1, 1'b0);
    tally("u_scan.merge_pair", "u_scan.u_gate", "hist_scan.sv every gated clock", $bits(`DUT.u_scan.merge_pair),
          open, 1'b1, 1'b0);
    tally("u_scan.u_window.{next_pair,next_sum,centre_odd,centre_sum,previous_odd,previous_sum}", "u_scan.u_gate",
          "window_sum.sv every gated clock", 112 + 64 + 56 + 64 + 56 + 64, open, 1'b1, 1'b0);
    tally("u_scan.u_window.held_pair", "u_scan.u_gate", "window_sum.sv merge_valid && merge_addr == 5'd31",
          $bits(`DUT.u_scan.u_window.held_pair), open,
          `DUT.u_scan.u_window.merge_valid && `DUT.u_scan.u_window.merge_addr == 5'd31, 1'b0);
    tally("u_scan.u_window.{east_pair,east_miss,window_xnum,window_cfg_sel,window_w_miss}", "u_scan.u_gate",
          "window_sum.sv window_first", $bits(`DUT.u_scan.u_window.east_pair) + 11, open,
          `DUT.u_scan.u_window.window_first, 1'b0);
    tally("u_scan.u_window.{even_window,odd_window}", "u_scan.u_gate", "window_sum.sv every gated clock", 160,
          open, 1'b1, 1'b0);
    tally("u_scan.u_window.{peak_fire,peak_max}", "u_scan.u_gate", "window_sum.sv every gated clock", 48,
          open, 1'b1, 1'b0);
    tally("u_scan.u_window.{fire_acc,max_acc}", "u_scan.u_gate", "window_sum.sv peak_valid", 18, open,
          `DUT.u_scan.u_window.peak_valid, 1'b0);
    tally("u_scan.u_window.win_{xnum,fire,max,halo_w_miss,halo_e_miss}", "u_scan.u_gate",
          "window_sum.sv peak_valid && peak_last", 28, open,
          `DUT.u_scan.u_window.peak_valid && `DUT.u_scan.u_window.peak_last, !`DUT.u_scan.u_window.rst_sync_n);
  end

  // decision word
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      tally($sformatf("u_decision.hold_{fire,max,west_miss,east_miss}[%0d]", k), "clk",
            $sformatf("decision.sv win_done && win_xnum[0] == %0d", k), 20, 1'b1,
            `DUT.u_decision.win_done && `DUT.u_decision.win_xnum[0] == 1'(k), 1'b0);
    end
    tally("u_decision.first_{xnum,pass,tests,cands,overflow,untested}", "clk", "decision.sv every clock", 35,
          1'b1, 1'b1, 1'b0);
    tally("u_decision.{second_word,third_word,second_cfg_sel,third_cfg_sel}", "clk", "decision.sv every clock", 118,
          1'b1, 1'b1, 1'b0);
    tally("u_decision.port_word", "clk", "decision.sv every clock", 58, 1'b1, 1'b1, !`DUT.u_decision.rst_sync_n);
    tally("u_decision.count_words", "clk", "decision.sv dec_valid", 32, 1'b1, `DUT.u_decision.dec_valid,
          !`DUT.u_decision.rst_sync_n);
    tally("u_decision.count_frame_errors", "clk", "decision.sv dec_valid && dec_word[35] && count_frame_errors != 16'hFFFF",
          16, 1'b1, `DUT.u_decision.dec_valid && `DUT.u_decision.dec_word[35] && `DUT.u_decision.count_frame_errors != 16'hFFFF,
          !`DUT.u_decision.rst_sync_n);
    tally("u_decision.count_overflows", "clk", "decision.sv dec_valid && dec_word[38] && count_overflows != 16'hFFFF",
          16, 1'b1, `DUT.u_decision.dec_valid && `DUT.u_decision.dec_word[38] && `DUT.u_decision.count_overflows != 16'hFFFF,
          !`DUT.u_decision.rst_sync_n);
  end

  final begin
    $display("LP TABLE %0d clocks, %0d in reset", clocks, reset_clocks);
    foreach (order[i]) begin
      $display("GROUP %s | %s | %s | %0d | %0d | %0d | %0d", order[i], clock_names[order[i]], sources[order[i]],
               widths[order[i]], clocks, resets[order[i]], loads[order[i]]);
    end
    foreach (gate_order[i]) begin
      $display("GATE %s | %0d | %0d", gate_order[i], clocks, open_clocks[gate_order[i]]);
    end
    foreach (port_order[i]) begin
      $display("PORT %s | %0d | %0d | %0d", port_order[i], clocks, read_clocks[port_order[i]], write_clocks[port_order[i]]);
    end
    $display("LP TABLE END %0d groups, %0d gates, %0d ports", order.size(), gate_order.size(), port_order.size());
  end

endmodule

bind dtt_sector_tb lp_measure u_lp_measure ();
