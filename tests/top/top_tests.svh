// Top-level tests, each in its own file, chosen with +test=<name>.
`include "top_smoke.svh"
`include "top_bringup_perm.svh"
`include "top_dma_4k.svh"
`include "top_square_wave.svh"
`include "top_lane_hold12.svh"
`include "top_relock_budget.svh"
`include "top_reset_domains.svh"
`include "top_rate.svh"
`include "top_both_read.svh"
`include "top_sdram_hold.svh"
`include "top_trace.svh"
`include "top_lane_toggle.svh"
`include "top_reset_sdram.svh"
`include "top_reset_sdram_batch.svh"
`include "top_reset_host.svh"
`include "top_idle_bit_error.svh"
`include "top_reset_tx_left.svh"
`include "top_lane_counter_stale.svh"
`include "top_host_protocol.svh"
`include "top_reply_ecc.svh"
`include "top_timeout.svh"
`include "top_lane_loss.svh"
`include "top_control_frames.svh"
`include "top_first_cycle.svh"
`include "top_reset_core_short.svh"
`include "top_lane_loss_short.svh"
`include "top_pattern_common.svh"
`include "top_pattern.svh"
`include "top_pattern_short.svh"
`include "top_pattern_errors.svh"
`include "top_pattern_lane_loss.svh"
`include "top_pattern_traffic.svh"
`include "top_pattern_race.svh"
`include "top_pattern_misrouted.svh"
`include "top_pattern_reset.svh"
`include "top_pattern_link_hold.svh"
`include "top_pattern_cut_frame.svh"
`include "top_pattern_pins.svh"
`include "top_eye_common.svh"
`include "top_eye_scan.svh"
`include "top_eye_scan_short.svh"
`include "top_eye_scan_flip.svh"
`include "top_eye_scan_void.svh"
`include "top_delay_refused.svh"
`include "top_delay_linkup.svh"
`include "top_calibrated_powerup.svh"
`include "top_mem_engine_common.svh"
`include "top_mem_engine.svh"
`include "loop_common.svh"
`include "loop_bringup.svh"
`include "loop_dma_4k.svh"
`include "loop_control.svh"
`include "loop_cable_pull.svh"
`include "loop_pattern.svh"
`include "loop_eye_scan_short.svh"
`include "loop_rate.svh"
`include "top_peer_late_start.svh"
`include "top_sdram_held_reset.svh"
`include "top_reset_host_window.svh"
`include "loop_link_ctrl.svh"
`include "top_pattern_blip_read.svh"

// Each call runs in a fork of its own. Verilator inlines a task into its caller, so without the
// fork every test lands in this one process, which becomes a single C++ function that takes
// most of the build and cannot be compiled in parallel.
task automatic run_test(input string name);
  if (name == "top_smoke") fork top_smoke(); join
  else if (name == "top_bringup_perm") fork top_bringup_perm(); join
  else if (name == "top_dma_4k") fork top_dma_4k(); join
  else if (name == "top_square_wave") fork top_square_wave(); join
  else if (name == "top_lane_hold12") fork top_lane_hold12(); join
  else if (name == "top_relock_budget") fork top_relock_budget(); join
  else if (name == "top_reset_tx_left") fork top_reset_tx_left(); join
  else if (name == "top_reset_tx_right") fork top_reset_domain(1); join
  else if (name == "top_reset_rx_left") fork top_reset_domain(2); join
  else if (name == "top_reset_rx_right") fork top_reset_domain(3); join
  else if (name == "top_reset_core") fork top_reset_domain(4); join
  else if (name == "top_reset_sdram") fork top_reset_sdram(); join
  else if (name == "top_reset_sdram_batch") fork top_reset_sdram_batch(); join
  else if (name == "top_reset_host") fork top_reset_host(); join
  else if (name == "top_lane_toggle") fork top_lane_toggle(); join
  else if (name == "top_idle_bit_error") fork top_idle_bit_error(); join
  else if (name == "top_lane_counter_stale") fork top_lane_counter_stale(); join
  else if (name == "top_timeout") fork top_timeout(); join
  else if (name == "top_lane_loss") fork top_lane_loss(); join
  else if (name == "top_lane_loss_short") fork top_lane_loss_short(); join
  else if (name == "top_reset_core_short") fork top_reset_core_short(); join
  else if (name == "top_control_frames") fork top_control_frames(); join
  else if (name == "top_first_cycle") fork top_first_cycle(); join
  else if (name == "top_rate_write") fork top_rate_write(); join
  else if (name == "top_rate_read") fork top_rate_read(); join
  else if (name == "top_both_read") fork top_both_read(); join
  else if (name == "top_rate_mixed") fork top_rate_mixed(); join
  else if (name == "top_rate_1k") fork top_rate_1k(); join
  else if (name == "top_sdram_hold") fork top_sdram_hold(); join
  else if (name == "top_trace") fork top_trace(); join
  else if (name == "top_host_protocol") fork top_host_protocol(); join
  else if (name == "top_reply_ecc") fork top_reply_ecc(); join
  // every test named on a line of its own, because the coverage run takes its list from this file
  else if (name == "top_pattern") fork run_pattern_test(name); join
  else if (name == "top_pattern_short") fork run_pattern_test(name); join
  else if (name == "top_pattern_errors") fork run_pattern_test(name); join
  else if (name == "top_pattern_lane_loss") fork run_pattern_test(name); join
  else if (name == "top_pattern_traffic") fork run_pattern_test(name); join
  else if (name == "top_pattern_race") fork run_pattern_test(name); join
  else if (name == "top_pattern_misrouted") fork run_pattern_test(name); join
  else if (name == "top_pattern_reset") fork run_pattern_test(name); join
  else if (name == "top_pattern_link_hold") fork run_pattern_test(name); join
  else if (name == "top_pattern_cut_frame") fork run_pattern_test(name); join
  else if (name == "top_pattern_pins") fork run_pattern_test(name); join
  else if (name == "top_eye_scan") fork run_eye_test(name); join
  else if (name == "top_eye_scan_short") fork run_eye_test(name); join
  else if (name == "top_eye_scan_flip") fork run_eye_test(name); join
  else if (name == "top_eye_scan_void") fork run_eye_test(name); join
  else if (name == "top_delay_refused") fork run_eye_test(name); join
  else if (name == "top_delay_linkup") fork top_delay_linkup(); join
  else if (name == "top_calibrated_powerup") fork run_eye_test(name); join
  else if (name == "top_calibrated_powerup_missing") fork run_eye_test(name); join
  else if (name == "top_mem_engine") fork run_engine_test(name); join
  else if (name == "top_mem_engine_short") fork run_engine_test(name); join
  else if (name == "host_socket") fork host_socket(); join
  else if (name == "loop_bringup") fork run_loop_test(name); join
  else if (name == "loop_dma_4k") fork run_loop_test(name); join
  else if (name == "loop_control") fork run_loop_test(name); join
  else if (name == "loop_cable_pull") fork run_loop_test(name); join
  else if (name == "loop_pattern") fork run_loop_test(name); join
  else if (name == "loop_eye_scan_short") fork run_loop_test(name); join
  else if (name == "loop_rate_write") fork run_loop_test(name); join
  else if (name == "loop_rate_read") fork run_loop_test(name); join
  else if (name == "top_peer_late_start") fork run_late_start_test(); join
  else if (name == "top_sdram_held_reset") fork run_held_reset_test(); join
  else if (name == "top_reset_host_window") fork run_reset_host_window(); join
  else if (name == "loop_link_ctrl") fork run_loop_link_ctrl(); join
  else if (name == "top_pattern_blip_read") fork run_pattern_blip_read(); join
  else
    fail($sformatf("unknown test %s", name));
endtask
