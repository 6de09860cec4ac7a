module ufd_top
  import ufd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  syn_valid,
  output logic                  syn_ready,
  input  logic [BEAT_W-1:0]     syn_data,

  output logic                  cor_valid,
  input  logic                  cor_ready,
  output logic [BEAT_W-1:0]     cor_data,
  output logic                  cor_last,

  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  ahb_irq,

  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int TILE_OUTPUTS = 350;

  // core reset and configuration
  logic                                core_rst_n;
  logic                                cfg_enable;
  logic [3:0]                          cfg_distance;
  logic [15:0]                         cfg_round_limit;
  logic                                cmd_flush;
  logic                                cmd_clear;
  logic                                cfg_bist_enable;
  logic                                cfg_row_clock_enable;
  logic                                cfg_row_reset_release;
  logic                                cfg_clamp_release;
  logic                                cfg_row_active;
  logic                                row_ready;
  logic                                row_active;
  logic                                row_clk;
  logic [3:0]                          row_rst_n;
  logic [3:0]                          clamp_enable;
  logic [3:0]                          mbist_control;

  // status and events
  logic                                decoder_idle;
  logic                                round_idle;
  logic                                flush_busy;
  logic                                protocol_error;
  logic                                event_round_end;
  logic [15:0]                         event_round_cycles;
  logic                                event_record;
  logic                                event_late;
  logic                                event_overflow;

  // memory test
  logic                                rbuf_owned;
  logic                                clog_owned;
  logic                                bist_hold;
  logic                                bist_claim;
  logic                                bist_select_rbuf;
  logic                                bist_select_clog;
  logic                                bist_ce_rbuf;
  logic                                bist_ce_clog;
  logic                                bist_we;
  logic [7:0]                          bist_addr;
  logic                                bist_data;
  logic                                bist_check;
  logic                                bist_mismatch_rbuf;
  logic                                bist_mismatch_clog;
  logic                                bist_busy;
  logic                                bist_done;
  logic                                bist_pass_rbuf;
  logic                                bist_fail_rbuf;
  logic                                bist_pass_clog;
  logic                                bist_fail_clog;
  logic                                rbuf_compare_busy;
  logic                                clog_compare_busy;
  logic                                bist_on;
  logic                                bist_clk;

  // round buffer
  logic [8:0]                          queue_count;
  logic                                take_request;
  logic                                take_grant;
  logic [STAMP_W-1:0]                  take_stamp;
  logic [15:0]                         take_age;
  logic                                rbuf_read_request;
  logic                                rbuf_read_request_next;
  logic [STAMP_W-1:0]                  rbuf_read_row;
  logic                                rbuf_read_done;
  logic                                rbuf_func_ce;
  logic                                rbuf_func_we;
  logic [STAMP_W-1:0]                  rbuf_func_addr;
  logic [BEAT_W-1:0]                   rbuf_func_wdata;
  logic [BEAT_W-1:0]                   rbuf_func_rdata;
  logic                                rbuf_sram_ce;
  logic                                rbuf_sram_we;
  logic [7:0]                          rbuf_sram_addr;
  logic [BEAT_W-1:0]                   rbuf_sram_wdata;
  logic [BEAT_W-1:0]                   rbuf_sram_rdata;
  logic                                rbuf_on;
  logic                                rbuf_clk;

  // correction log
  logic                                clog_func_ce;
  logic                                clog_func_we;
  logic [7:0]                          clog_func_addr;
  logic [BEAT_W-1:0]                   clog_func_wdata;
  logic [BEAT_W-1:0]                   clog_func_rdata;
  logic                                clog_sram_ce;
  logic                                clog_sram_we;
  logic [7:0]                          clog_sram_addr;
  logic [BEAT_W-1:0]                   clog_sram_wdata;
  logic [BEAT_W-1:0]                   clog_sram_rdata;
  logic                                clog_on;
  logic                                clog_clk;
  logic                                log_room;
  logic                                log_empty;

  // round controller commands
  logic                                ctl_valid;
  logic [2:0]                          ctl_op;
  logic [3:0]                          ctl_dist;
  logic                                ctl_flush;
  logic [NUM_TILES-1:0]                ctl_tiles;
  logic [BEAT_W-1:0]                   syn_events;
  logic [STAMP_W-1:0]                  syn_stamp;
  logic                                syn_filled;
  logic                                pass_start;
  logic                                pass_final;
  logic                                merge_idle;
  logic                                merge_odd;
  logic                                merge_error;
  logic                                commit_request;
  logic                                commit_filled;
  logic [STAMP_W-1:0]                  commit_stamp;
  logic                                commit_overflow;
  logic                                commit_limit;
  logic                                commit_flush;
  logic [7:0]                          commit_iterations;
  logic                                commit_late;
  logic                                commit_header;
  logic                                commit_done;

  // tile status through the spine
  logic [NUM_TILES-1:0]                sts_done;
  logic [NUM_TILES-1:0]                sts_odd;
  logic [NUM_TILES-1:0]                sts_overflow;
  logic [NUM_TILES-1:0]                sts_error;

  // tile ports
  logic [2:0]                          tile_ctl_op;
  logic [3:0]                          tile_ctl_dist;
  logic                                tile_ctl_flush;
  logic [STAMP_W-1:0]                  tile_syn_stamp;
  logic                                tile_syn_filled;
  logic [NUM_TILES-1:0]                tile_sts_done;
  logic [NUM_TILES-1:0]                tile_sts_odd;
  logic [NUM_TILES-1:0]                tile_sts_overflow;
  logic [NUM_TILES-1:0]                tile_sts_error;
  logic [NUM_TILES-1:0]                tile_mrg_o_valid;
  logic [NUM_TILES-1:0][1:0]           tile_mrg_o_type;
  logic [NUM_TILES-1:0][47:0]          tile_mrg_o_data;
  logic [NUM_TILES-1:0]                tile_cor_valid;
  logic [NUM_TILES-1:0][31:0]          tile_cor_data;
  logic [NUM_TILES-1:0][3:0]           tile_cor_east;
  logic [NUM_TILES-1:0][15:0]          tile_cor_time;
  logic [NUM_TILES-1:0][7:0]           tile_cor_stamp;
  logic [NUM_TILES-1:0]                tile_halo_n_o_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_n_o_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_n_o_stamp;
  logic [NUM_TILES-1:0]                tile_halo_n_i_ready;
  logic [NUM_TILES-1:0]                tile_halo_e_o_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_e_o_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_e_o_stamp;
  logic [NUM_TILES-1:0]                tile_halo_e_i_ready;
  logic [NUM_TILES-1:0]                tile_halo_s_o_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_s_o_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_s_o_stamp;
  logic [NUM_TILES-1:0]                tile_halo_s_i_ready;
  logic [NUM_TILES-1:0]                tile_halo_w_o_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_w_o_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_w_o_stamp;
  logic [NUM_TILES-1:0]                tile_halo_w_i_ready;
  logic [NUM_TILES-1:0][1:0]           tile_scan_out;
  logic [NUM_TILES-1:0]                core_sts_done;
  logic [NUM_TILES-1:0]                core_sts_odd;
  logic [NUM_TILES-1:0]                core_sts_overflow;
  logic [NUM_TILES-1:0]                core_sts_error;
  logic [NUM_TILES-1:0]                core_mrg_o_valid;
  logic [NUM_TILES-1:0][1:0]           core_mrg_o_type;
  logic [NUM_TILES-1:0][47:0]          core_mrg_o_data;
  logic [NUM_TILES-1:0]                core_cor_valid;
  logic [NUM_TILES-1:0][31:0]          core_cor_data;
  logic [NUM_TILES-1:0][3:0]           core_cor_east;
  logic [NUM_TILES-1:0][15:0]          core_cor_time;
  logic [NUM_TILES-1:0][7:0]           core_cor_stamp;
  logic [NUM_TILES-1:0]                core_halo_n_o_valid;
  logic [NUM_TILES-1:0][47:0]          core_halo_n_o_data;
  logic [NUM_TILES-1:0][7:0]           core_halo_n_o_stamp;
  logic [NUM_TILES-1:0]                core_halo_n_i_ready;
  logic [NUM_TILES-1:0]                core_halo_e_o_valid;
  logic [NUM_TILES-1:0][47:0]          core_halo_e_o_data;
  logic [NUM_TILES-1:0][7:0]           core_halo_e_o_stamp;
  logic [NUM_TILES-1:0]                core_halo_e_i_ready;
  logic [NUM_TILES-1:0]                core_halo_s_o_valid;
  logic [NUM_TILES-1:0][47:0]          core_halo_s_o_data;
  logic [NUM_TILES-1:0][7:0]           core_halo_s_o_stamp;
  logic [NUM_TILES-1:0]                core_halo_s_i_ready;
  logic [NUM_TILES-1:0]                core_halo_w_o_valid;
  logic [NUM_TILES-1:0][47:0]          core_halo_w_o_data;
  logic [NUM_TILES-1:0][7:0]           core_halo_w_o_stamp;
  logic [NUM_TILES-1:0]                core_halo_w_i_ready;
  logic [NUM_TILES-1:0][1:0]           core_scan_out;
  logic [NUM_TILES-1:0]                tile_ctl_valid;
  logic [NUM_TILES-1:0][15:0]          tile_syn_events;
  logic [NUM_TILES-1:0]                tile_mrg_o_ready;
  logic [NUM_TILES-1:0]                tile_mrg_i_valid;
  logic [NUM_TILES-1:0][1:0]           tile_mrg_i_type;
  logic [NUM_TILES-1:0][15:0]          tile_mrg_i_data;
  logic [NUM_TILES-1:0]                tile_cor_ready;
  logic [NUM_TILES-1:0]                tile_halo_n_o_ready;
  logic [NUM_TILES-1:0]                tile_halo_n_i_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_n_i_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_n_i_stamp;
  logic [NUM_TILES-1:0]                tile_halo_e_o_ready;
  logic [NUM_TILES-1:0]                tile_halo_e_i_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_e_i_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_e_i_stamp;
  logic [NUM_TILES-1:0]                tile_halo_s_o_ready;
  logic [NUM_TILES-1:0]                tile_halo_s_i_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_s_i_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_s_i_stamp;
  logic [NUM_TILES-1:0]                tile_halo_w_o_ready;
  logic [NUM_TILES-1:0]                tile_halo_w_i_valid;
  logic [NUM_TILES-1:0][47:0]          tile_halo_w_i_data;
  logic [NUM_TILES-1:0][7:0]           tile_halo_w_i_stamp;

  logic [3:0][TILE_OUTPUTS-1:0]        clamp_in;
  logic [3:0][TILE_OUTPUTS-1:0]        clamp_out;

  // core reset
  ufd_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .reset_value(1'b0),
    .data_in(rst_n),
    .data_out(core_rst_n)
  );

  // registers
  ufd_ahb_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_distance(cfg_distance),
    .cfg_round_limit(cfg_round_limit),
    .cmd_flush(cmd_flush),
    .cmd_clear(cmd_clear),
    .sts_idle(round_idle),
    .sts_queue_count(queue_count),
    .sts_clog_full(!log_room),
    .sts_flush_busy(flush_busy),
    .sts_protocol_error(protocol_error),
    .evt_record(event_record),
    .evt_late(event_late),
    .evt_overflow(event_overflow),
    .evt_round_end(event_round_end),
    .evt_round_cycles(event_round_cycles),
    .rbuf_read_request(rbuf_read_request),
    .rbuf_read_request_next(rbuf_read_request_next),
    .rbuf_read_row(rbuf_read_row),
    .rbuf_read_done(rbuf_read_done),
    .rbuf_read_data(rbuf_func_rdata),
    .cfg_bist_enable(cfg_bist_enable),
    .cfg_row_clock_enable(cfg_row_clock_enable),
    .cfg_row_reset_release(cfg_row_reset_release),
    .cfg_clamp_release(cfg_clamp_release),
    .cfg_row_active(cfg_row_active),
    .row_ready(row_ready),
    .row_active(row_active),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass_rbuf(bist_pass_rbuf),
    .bist_fail_rbuf(bist_fail_rbuf),
    .bist_pass_clog(bist_pass_clog),
    .bist_fail_clog(bist_fail_clog)
  );

  // test access port and memory test
  ufd_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_control(mbist_control),
    .mbist_status({bist_fail_clog, bist_pass_clog, bist_fail_rbuf, bist_pass_rbuf, bist_done, bist_busy})
  );

  assign decoder_idle = round_idle && (queue_count == '0) && log_empty;
  assign bist_hold = rbuf_owned || clog_owned;

  ufd_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_on),
    .scan_enable(scan_en),
    .gated_clk(bist_clk)
  );

  ufd_mbist u_mbist (
    .clk(clk),
    .bist_clk(bist_clk),
    .rst_n(core_rst_n),
    .core_enable(cfg_bist_enable),
    .decoder_idle(decoder_idle),
    .tap_start(mbist_control[0]),
    .tap_select_rbuf(mbist_control[1]),
    .tap_select_clog(mbist_control[2]),
    .start_claim(bist_claim),
    .rbuf_owned(rbuf_owned),
    .clog_owned(clog_owned),
    .bist_select_rbuf(bist_select_rbuf),
    .bist_select_clog(bist_select_clog),
    .bist_ce_rbuf(bist_ce_rbuf),
    .bist_ce_clog(bist_ce_clog),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_mismatch_rbuf(bist_mismatch_rbuf),
    .bist_mismatch_clog(bist_mismatch_clog),
    .rbuf_compare_busy(rbuf_compare_busy),
    .clog_compare_busy(clog_compare_busy),
    .bist_on(bist_on),
    .busy(bist_busy),
    .done(bist_done),
    .pass_rbuf(bist_pass_rbuf),
    .fail_rbuf(bist_fail_rbuf),
    .pass_clog(bist_pass_clog),
    .fail_clog(bist_fail_clog)
  );

  // round buffer
  ufd_mbist_collar u_rbuf_collar (
    .clk(bist_clk),
    .rst_n(core_rst_n),
    .func_ce(rbuf_func_ce),
    .func_we(rbuf_func_we),
    .func_addr(rbuf_func_addr),
    .func_wdata(rbuf_func_wdata),
    .func_rdata(rbuf_func_rdata),
    .bist_select(bist_select_rbuf),
    .bist_ce(bist_ce_rbuf),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_mismatch(bist_mismatch_rbuf),
    .compare_busy(rbuf_compare_busy),
    .sram_ce(rbuf_sram_ce),
    .sram_we(rbuf_sram_we),
    .sram_addr(rbuf_sram_addr),
    .sram_wdata(rbuf_sram_wdata),
    .sram_rdata(rbuf_sram_rdata)
  );

  ufd_clock_gate u_rbuf_gate (
    .clk(clk),
    .enable(rbuf_on),
    .scan_enable(scan_en),
    .gated_clk(rbuf_clk)
  );

  ufd_sram_256x128 u_rbuf (
    .clk(rbuf_clk),
    .ce(rbuf_sram_ce),
    .we(rbuf_sram_we),
    .addr(rbuf_sram_addr),
    .wdata(rbuf_sram_wdata),
    .rdata(rbuf_sram_rdata)
  );

  // correction log
  ufd_mbist_collar u_clog_collar (
    .clk(bist_clk),
    .rst_n(core_rst_n),
    .func_ce(clog_func_ce),
    .func_we(clog_func_we),
    .func_addr(clog_func_addr),
    .func_wdata(clog_func_wdata),
    .func_rdata(clog_func_rdata),
    .bist_select(bist_select_clog),
    .bist_ce(bist_ce_clog),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_mismatch(bist_mismatch_clog),
    .compare_busy(clog_compare_busy),
    .sram_ce(clog_sram_ce),
    .sram_we(clog_sram_we),
    .sram_addr(clog_sram_addr),
    .sram_wdata(clog_sram_wdata),
    .sram_rdata(clog_sram_rdata)
  );

  ufd_clock_gate u_clog_gate (
    .clk(clk),
    .enable(clog_on),
    .scan_enable(scan_en),
    .gated_clk(clog_clk)
  );

  ufd_sram_256x128 u_clog (
    .clk(clog_clk),
    .ce(clog_sram_ce),
    .we(clog_sram_we),
    .addr(clog_sram_addr),
    .wdata(clog_sram_wdata),
    .rdata(clog_sram_rdata)
  );

  // syndrome ingress
  ufd_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_hold(rbuf_owned),
    .bist_claim(bist_claim),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .queue_count(queue_count),
    .take_request(take_request),
    .take_grant(take_grant),
    .take_stamp(take_stamp),
    .take_age(take_age),
    .row_read_request(rbuf_read_request),
    .row_read_next(rbuf_read_request_next),
    .row_read_address(rbuf_read_row),
    .row_read_valid(rbuf_read_done),
    .rbuf_ce(rbuf_func_ce),
    .rbuf_we(rbuf_func_we),
    .rbuf_addr(rbuf_func_addr),
    .rbuf_wdata(rbuf_func_wdata),
    .rbuf_on(rbuf_on)
  );

  // round controller
  ufd_round_ctrl u_round_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_hold(bist_hold),
    .enable(cfg_enable),
    .distance(cfg_distance),
    .row_active(row_active),
    .limit(cfg_round_limit),
    .flush_request(cmd_flush),
    .clear_request(cmd_clear),
    .queue_count(queue_count),
    .take_request(take_request),
    .take_grant(take_grant),
    .take_stamp(take_stamp),
    .take_age(take_age),
    .row_data(rbuf_func_rdata),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_dist(ctl_dist),
    .ctl_flush(ctl_flush),
    .ctl_tiles(ctl_tiles),
    .syn_events(syn_events),
    .syn_stamp(syn_stamp),
    .syn_filled(syn_filled),
    .tile_done(sts_done),
    .tile_odd(sts_odd),
    .tile_overflow(sts_overflow),
    .tile_error(sts_error),
    .pass_start(pass_start),
    .pass_final(pass_final),
    .merge_idle(merge_idle),
    .merge_odd(merge_odd),
    .merge_error(merge_error),
    .log_room(log_room),
    .commit_request(commit_request),
    .commit_filled(commit_filled),
    .commit_stamp(commit_stamp),
    .commit_overflow(commit_overflow),
    .commit_limit(commit_limit),
    .commit_flush(commit_flush),
    .commit_iterations(commit_iterations),
    .commit_late(commit_late),
    .commit_header(commit_header),
    .commit_done(commit_done),
    .idle(round_idle),
    .flush_busy(flush_busy),
    .protocol_error(protocol_error),
    .event_round_end(event_round_end),
    .event_round_cycles(event_round_cycles),
    .event_record(event_record),
    .event_late(event_late),
    .event_overflow(event_overflow)
  );

  // merge arbiter, wired to the tiles directly
  ufd_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tiles(ctl_tiles),
    .pass_start(pass_start),
    .pass_final(pass_final),
    .tile_mrg_o_valid(core_mrg_o_valid),
    .tile_mrg_o_ready(tile_mrg_o_ready),
    .tile_mrg_o_type(core_mrg_o_type),
    .tile_mrg_o_data(core_mrg_o_data),
    .tile_mrg_i_valid(tile_mrg_i_valid),
    .tile_mrg_i_type(tile_mrg_i_type),
    .tile_mrg_i_data(tile_mrg_i_data),
    .merge_idle(merge_idle),
    .merge_odd(merge_odd),
    .merge_error(merge_error)
  );

  // correction egress
  ufd_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_hold(clog_owned),
    .scan_en(scan_en),
    .tile_cor_valid(core_cor_valid),
    .tile_cor_ready(tile_cor_ready),
    .tile_cor_data(core_cor_data),
    .tile_cor_east(core_cor_east),
    .tile_cor_time(core_cor_time),
    .commit_request(commit_request),
    .commit_tiles(ctl_tiles),
    .commit_filled(commit_filled),
    .commit_stamp(commit_stamp),
    .commit_overflow(commit_overflow),
    .commit_limit(commit_limit),
    .commit_flush(commit_flush),
    .commit_iterations(commit_iterations),
    .commit_late(commit_late),
    .commit_header(commit_header),
    .commit_done(commit_done),
    .log_room(log_room),
    .log_empty(log_empty),
    .clog_ce(clog_func_ce),
    .clog_we(clog_func_we),
    .clog_addr(clog_func_addr),
    .clog_wdata(clog_func_wdata),
    .clog_rdata(clog_func_rdata),
    .clog_on(clog_on),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_last(cor_last)
  );

  // halo links, commands, events and status
  ufd_spine u_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .tiles(ctl_tiles),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_dist(ctl_dist),
    .ctl_flush(ctl_flush),
    .syn_events(syn_events),
    .syn_stamp(syn_stamp),
    .syn_filled(syn_filled),
    .sts_done(sts_done),
    .sts_odd(sts_odd),
    .sts_overflow(sts_overflow),
    .sts_error(sts_error),
    .tile_ctl_valid(tile_ctl_valid),
    .tile_ctl_op(tile_ctl_op),
    .tile_ctl_dist(tile_ctl_dist),
    .tile_ctl_flush(tile_ctl_flush),
    .tile_syn_events(tile_syn_events),
    .tile_syn_stamp(tile_syn_stamp),
    .tile_syn_filled(tile_syn_filled),
    .tile_sts_done(core_sts_done),
    .tile_sts_odd(core_sts_odd),
    .tile_sts_overflow(core_sts_overflow),
    .tile_sts_error(core_sts_error),
    .tile_halo_n_o_valid(core_halo_n_o_valid),
    .tile_halo_n_o_ready(tile_halo_n_o_ready),
    .tile_halo_n_o_data(core_halo_n_o_data),
    .tile_halo_n_o_stamp(core_halo_n_o_stamp),
    .tile_halo_n_i_valid(tile_halo_n_i_valid),
    .tile_halo_n_i_ready(core_halo_n_i_ready),
    .tile_halo_n_i_data(tile_halo_n_i_data),
    .tile_halo_n_i_stamp(tile_halo_n_i_stamp),
    .tile_halo_e_o_valid(core_halo_e_o_valid),
    .tile_halo_e_o_ready(tile_halo_e_o_ready),
    .tile_halo_e_o_data(core_halo_e_o_data),
    .tile_halo_e_o_stamp(core_halo_e_o_stamp),
    .tile_halo_e_i_valid(tile_halo_e_i_valid),
    .tile_halo_e_i_ready(core_halo_e_i_ready),
    .tile_halo_e_i_data(tile_halo_e_i_data),
    .tile_halo_e_i_stamp(tile_halo_e_i_stamp),
    .tile_halo_s_o_valid(core_halo_s_o_valid),
    .tile_halo_s_o_ready(tile_halo_s_o_ready),
    .tile_halo_s_o_data(core_halo_s_o_data),
    .tile_halo_s_o_stamp(core_halo_s_o_stamp),
    .tile_halo_s_i_valid(tile_halo_s_i_valid),
    .tile_halo_s_i_ready(core_halo_s_i_ready),
    .tile_halo_s_i_data(tile_halo_s_i_data),
    .tile_halo_s_i_stamp(tile_halo_s_i_stamp),
    .tile_halo_w_o_valid(core_halo_w_o_valid),
    .tile_halo_w_o_ready(tile_halo_w_o_ready),
    .tile_halo_w_o_data(core_halo_w_o_data),
    .tile_halo_w_o_stamp(core_halo_w_o_stamp),
    .tile_halo_w_i_valid(tile_halo_w_i_valid),
    .tile_halo_w_i_ready(core_halo_w_i_ready),
    .tile_halo_w_i_data(tile_halo_w_i_data),
    .tile_halo_w_i_stamp(tile_halo_w_i_stamp)
  );

  // switched row power and clamps
  ufd_power_ctrl u_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_row_clock_enable(cfg_row_clock_enable),
    .cfg_row_reset_release(cfg_row_reset_release),
    .cfg_clamp_release(cfg_clamp_release),
    .cfg_row_active(cfg_row_active),
    .tap_clamp_release(mbist_control[3]),
    .row_clk(row_clk),
    .row_rst_n(row_rst_n),
    .clamp_enable(clamp_enable),
    .row_active(row_active),
    .row_ready(row_ready)
  );

  // tiles 0..3 drive the always-on logic directly
  for (genvar t = 0; t < NUM_TILES / 2; t++) begin : g_direct
    assign core_sts_done[t] = tile_sts_done[t];
    assign core_sts_odd[t] = tile_sts_odd[t];
    assign core_sts_overflow[t] = tile_sts_overflow[t];
    assign core_sts_error[t] = tile_sts_error[t];
    assign core_mrg_o_valid[t] = tile_mrg_o_valid[t];
    assign core_mrg_o_type[t] = tile_mrg_o_type[t];
    assign core_mrg_o_data[t] = tile_mrg_o_data[t];
    assign core_cor_valid[t] = tile_cor_valid[t];
    assign core_cor_data[t] = tile_cor_data[t];
    assign core_cor_east[t] = tile_cor_east[t];
    assign core_cor_time[t] = tile_cor_time[t];
    assign core_cor_stamp[t] = tile_cor_stamp[t];
    assign core_halo_n_o_valid[t] = tile_halo_n_o_valid[t];
    assign core_halo_n_o_data[t] = tile_halo_n_o_data[t];
    assign core_halo_n_o_stamp[t] = tile_halo_n_o_stamp[t];
    assign core_halo_n_i_ready[t] = tile_halo_n_i_ready[t];
    assign core_halo_e_o_valid[t] = tile_halo_e_o_valid[t];
    assign core_halo_e_o_data[t] = tile_halo_e_o_data[t];
    assign core_halo_e_o_stamp[t] = tile_halo_e_o_stamp[t];
    assign core_halo_e_i_ready[t] = tile_halo_e_i_ready[t];
    assign core_halo_s_o_valid[t] = tile_halo_s_o_valid[t];
    assign core_halo_s_o_data[t] = tile_halo_s_o_data[t];
    assign core_halo_s_o_stamp[t] = tile_halo_s_o_stamp[t];
    assign core_halo_s_i_ready[t] = tile_halo_s_i_ready[t];
    assign core_halo_w_o_valid[t] = tile_halo_w_o_valid[t];
    assign core_halo_w_o_data[t] = tile_halo_w_o_data[t];
    assign core_halo_w_o_stamp[t] = tile_halo_w_o_stamp[t];
    assign core_halo_w_i_ready[t] = tile_halo_w_i_ready[t];
    assign core_scan_out[t] = tile_scan_out[t];
  end

  // tiles 4..7 pass through the clamps
  for (genvar t = 0; t < NUM_TILES / 2; t++) begin : g_clamped
    assign clamp_in[t] = {tile_sts_done[4 + t], tile_sts_odd[4 + t], tile_sts_overflow[4 + t], tile_sts_error[4 + t], tile_mrg_o_valid[4 + t], tile_mrg_o_type[4 + t], tile_mrg_o_data[4 + t], tile_cor_valid[4 + t], tile_cor_data[4 + t], tile_cor_east[4 + t], tile_cor_time[4 + t], tile_cor_stamp[4 + t], tile_halo_n_o_valid[4 + t], tile_halo_n_o_data[4 + t], tile_halo_n_o_stamp[4 + t], tile_halo_n_i_ready[4 + t], tile_halo_e_o_valid[4 + t], tile_halo_e_o_data[4 + t], tile_halo_e_o_stamp[4 + t], tile_halo_e_i_ready[4 + t], tile_halo_s_o_valid[4 + t], tile_halo_s_o_data[4 + t], tile_halo_s_o_stamp[4 + t], tile_halo_s_i_ready[4 + t], tile_halo_w_o_valid[4 + t], tile_halo_w_o_data[4 + t], tile_halo_w_o_stamp[4 + t], tile_halo_w_i_ready[4 + t], tile_scan_out[4 + t]};
    assign {core_sts_done[4 + t], core_sts_odd[4 + t], core_sts_overflow[4 + t], core_sts_error[4 + t], core_mrg_o_valid[4 + t], core_mrg_o_type[4 + t], core_mrg_o_data[4 + t], core_cor_valid[4 + t], core_cor_data[4 + t], core_cor_east[4 + t], core_cor_time[4 + t], core_cor_stamp[4 + t], core_halo_n_o_valid[4 + t], core_halo_n_o_data[4 + t], core_halo_n_o_stamp[4 + t], core_halo_n_i_ready[4 + t], core_halo_e_o_valid[4 + t], core_halo_e_o_data[4 + t], core_halo_e_o_stamp[4 + t], core_halo_e_i_ready[4 + t], core_halo_s_o_valid[4 + t], core_halo_s_o_data[4 + t], core_halo_s_o_stamp[4 + t], core_halo_s_i_ready[4 + t], core_halo_w_o_valid[4 + t], core_halo_w_o_data[4 + t], core_halo_w_o_stamp[4 + t], core_halo_w_i_ready[4 + t], core_scan_out[4 + t]} = clamp_out[t];
  end

  ufd_clamp #(
    .WIDTH(TILE_OUTPUTS)
  ) u_clamp (
    .enable(clamp_enable),
    .data_in(clamp_in),
    .data_out(clamp_out)
  );

  // tiles
  ufd_tile u_tile_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd0),
    .ctl_valid(tile_ctl_valid[0]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[0]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[0]),
    .sts_odd(tile_sts_odd[0]),
    .sts_overflow(tile_sts_overflow[0]),
    .sts_error(tile_sts_error[0]),
    .mrg_o_valid(tile_mrg_o_valid[0]),
    .mrg_o_ready(tile_mrg_o_ready[0]),
    .mrg_o_type(tile_mrg_o_type[0]),
    .mrg_o_data(tile_mrg_o_data[0]),
    .mrg_i_valid(tile_mrg_i_valid[0]),
    .mrg_i_type(tile_mrg_i_type[0]),
    .mrg_i_data(tile_mrg_i_data[0]),
    .cor_valid(tile_cor_valid[0]),
    .cor_ready(tile_cor_ready[0]),
    .cor_data(tile_cor_data[0]),
    .cor_east(tile_cor_east[0]),
    .cor_time(tile_cor_time[0]),
    .cor_stamp(tile_cor_stamp[0]),
    .halo_n_o_valid(tile_halo_n_o_valid[0]),
    .halo_n_o_ready(tile_halo_n_o_ready[0]),
    .halo_n_o_data(tile_halo_n_o_data[0]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[0]),
    .halo_n_i_valid(tile_halo_n_i_valid[0]),
    .halo_n_i_ready(tile_halo_n_i_ready[0]),
    .halo_n_i_data(tile_halo_n_i_data[0]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[0]),
    .halo_e_o_valid(tile_halo_e_o_valid[0]),
    .halo_e_o_ready(tile_halo_e_o_ready[0]),
    .halo_e_o_data(tile_halo_e_o_data[0]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[0]),
    .halo_e_i_valid(tile_halo_e_i_valid[0]),
    .halo_e_i_ready(tile_halo_e_i_ready[0]),
    .halo_e_i_data(tile_halo_e_i_data[0]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[0]),
    .halo_s_o_valid(tile_halo_s_o_valid[0]),
    .halo_s_o_ready(tile_halo_s_o_ready[0]),
    .halo_s_o_data(tile_halo_s_o_data[0]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[0]),
    .halo_s_i_valid(tile_halo_s_i_valid[0]),
    .halo_s_i_ready(tile_halo_s_i_ready[0]),
    .halo_s_i_data(tile_halo_s_i_data[0]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[0]),
    .halo_w_o_valid(tile_halo_w_o_valid[0]),
    .halo_w_o_ready(tile_halo_w_o_ready[0]),
    .halo_w_o_data(tile_halo_w_o_data[0]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[0]),
    .halo_w_i_valid(tile_halo_w_i_valid[0]),
    .halo_w_i_ready(tile_halo_w_i_ready[0]),
    .halo_w_i_data(tile_halo_w_i_data[0]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(tile_scan_out[0])
  );

  ufd_tile u_tile_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd1),
    .ctl_valid(tile_ctl_valid[1]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[1]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[1]),
    .sts_odd(tile_sts_odd[1]),
    .sts_overflow(tile_sts_overflow[1]),
    .sts_error(tile_sts_error[1]),
    .mrg_o_valid(tile_mrg_o_valid[1]),
    .mrg_o_ready(tile_mrg_o_ready[1]),
    .mrg_o_type(tile_mrg_o_type[1]),
    .mrg_o_data(tile_mrg_o_data[1]),
    .mrg_i_valid(tile_mrg_i_valid[1]),
    .mrg_i_type(tile_mrg_i_type[1]),
    .mrg_i_data(tile_mrg_i_data[1]),
    .cor_valid(tile_cor_valid[1]),
    .cor_ready(tile_cor_ready[1]),
    .cor_data(tile_cor_data[1]),
    .cor_east(tile_cor_east[1]),
    .cor_time(tile_cor_time[1]),
    .cor_stamp(tile_cor_stamp[1]),
    .halo_n_o_valid(tile_halo_n_o_valid[1]),
    .halo_n_o_ready(tile_halo_n_o_ready[1]),
    .halo_n_o_data(tile_halo_n_o_data[1]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[1]),
    .halo_n_i_valid(tile_halo_n_i_valid[1]),
    .halo_n_i_ready(tile_halo_n_i_ready[1]),
    .halo_n_i_data(tile_halo_n_i_data[1]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[1]),
    .halo_e_o_valid(tile_halo_e_o_valid[1]),
    .halo_e_o_ready(tile_halo_e_o_ready[1]),
    .halo_e_o_data(tile_halo_e_o_data[1]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[1]),
    .halo_e_i_valid(tile_halo_e_i_valid[1]),
    .halo_e_i_ready(tile_halo_e_i_ready[1]),
    .halo_e_i_data(tile_halo_e_i_data[1]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[1]),
    .halo_s_o_valid(tile_halo_s_o_valid[1]),
    .halo_s_o_ready(tile_halo_s_o_ready[1]),
    .halo_s_o_data(tile_halo_s_o_data[1]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[1]),
    .halo_s_i_valid(tile_halo_s_i_valid[1]),
    .halo_s_i_ready(tile_halo_s_i_ready[1]),
    .halo_s_i_data(tile_halo_s_i_data[1]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[1]),
    .halo_w_o_valid(tile_halo_w_o_valid[1]),
    .halo_w_o_ready(tile_halo_w_o_ready[1]),
    .halo_w_o_data(tile_halo_w_o_data[1]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[1]),
    .halo_w_i_valid(tile_halo_w_i_valid[1]),
    .halo_w_i_ready(tile_halo_w_i_ready[1]),
    .halo_w_i_data(tile_halo_w_i_data[1]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(tile_scan_out[1])
  );

  ufd_tile u_tile_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd2),
    .ctl_valid(tile_ctl_valid[2]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[2]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[2]),
    .sts_odd(tile_sts_odd[2]),
    .sts_overflow(tile_sts_overflow[2]),
    .sts_error(tile_sts_error[2]),
    .mrg_o_valid(tile_mrg_o_valid[2]),
    .mrg_o_ready(tile_mrg_o_ready[2]),
    .mrg_o_type(tile_mrg_o_type[2]),
    .mrg_o_data(tile_mrg_o_data[2]),
    .mrg_i_valid(tile_mrg_i_valid[2]),
    .mrg_i_type(tile_mrg_i_type[2]),
    .mrg_i_data(tile_mrg_i_data[2]),
    .cor_valid(tile_cor_valid[2]),
    .cor_ready(tile_cor_ready[2]),
    .cor_data(tile_cor_data[2]),
    .cor_east(tile_cor_east[2]),
    .cor_time(tile_cor_time[2]),
    .cor_stamp(tile_cor_stamp[2]),
    .halo_n_o_valid(tile_halo_n_o_valid[2]),
    .halo_n_o_ready(tile_halo_n_o_ready[2]),
    .halo_n_o_data(tile_halo_n_o_data[2]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[2]),
    .halo_n_i_valid(tile_halo_n_i_valid[2]),
    .halo_n_i_ready(tile_halo_n_i_ready[2]),
    .halo_n_i_data(tile_halo_n_i_data[2]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[2]),
    .halo_e_o_valid(tile_halo_e_o_valid[2]),
    .halo_e_o_ready(tile_halo_e_o_ready[2]),
    .halo_e_o_data(tile_halo_e_o_data[2]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[2]),
    .halo_e_i_valid(tile_halo_e_i_valid[2]),
    .halo_e_i_ready(tile_halo_e_i_ready[2]),
    .halo_e_i_data(tile_halo_e_i_data[2]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[2]),
    .halo_s_o_valid(tile_halo_s_o_valid[2]),
    .halo_s_o_ready(tile_halo_s_o_ready[2]),
    .halo_s_o_data(tile_halo_s_o_data[2]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[2]),
    .halo_s_i_valid(tile_halo_s_i_valid[2]),
    .halo_s_i_ready(tile_halo_s_i_ready[2]),
    .halo_s_i_data(tile_halo_s_i_data[2]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[2]),
    .halo_w_o_valid(tile_halo_w_o_valid[2]),
    .halo_w_o_ready(tile_halo_w_o_ready[2]),
    .halo_w_o_data(tile_halo_w_o_data[2]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[2]),
    .halo_w_i_valid(tile_halo_w_i_valid[2]),
    .halo_w_i_ready(tile_halo_w_i_ready[2]),
    .halo_w_i_data(tile_halo_w_i_data[2]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(tile_scan_out[2])
  );

  ufd_tile u_tile_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_id(3'd3),
    .ctl_valid(tile_ctl_valid[3]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[3]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[3]),
    .sts_odd(tile_sts_odd[3]),
    .sts_overflow(tile_sts_overflow[3]),
    .sts_error(tile_sts_error[3]),
    .mrg_o_valid(tile_mrg_o_valid[3]),
    .mrg_o_ready(tile_mrg_o_ready[3]),
    .mrg_o_type(tile_mrg_o_type[3]),
    .mrg_o_data(tile_mrg_o_data[3]),
    .mrg_i_valid(tile_mrg_i_valid[3]),
    .mrg_i_type(tile_mrg_i_type[3]),
    .mrg_i_data(tile_mrg_i_data[3]),
    .cor_valid(tile_cor_valid[3]),
    .cor_ready(tile_cor_ready[3]),
    .cor_data(tile_cor_data[3]),
    .cor_east(tile_cor_east[3]),
    .cor_time(tile_cor_time[3]),
    .cor_stamp(tile_cor_stamp[3]),
    .halo_n_o_valid(tile_halo_n_o_valid[3]),
    .halo_n_o_ready(tile_halo_n_o_ready[3]),
    .halo_n_o_data(tile_halo_n_o_data[3]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[3]),
    .halo_n_i_valid(tile_halo_n_i_valid[3]),
    .halo_n_i_ready(tile_halo_n_i_ready[3]),
    .halo_n_i_data(tile_halo_n_i_data[3]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[3]),
    .halo_e_o_valid(tile_halo_e_o_valid[3]),
    .halo_e_o_ready(tile_halo_e_o_ready[3]),
    .halo_e_o_data(tile_halo_e_o_data[3]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[3]),
    .halo_e_i_valid(tile_halo_e_i_valid[3]),
    .halo_e_i_ready(tile_halo_e_i_ready[3]),
    .halo_e_i_data(tile_halo_e_i_data[3]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[3]),
    .halo_s_o_valid(tile_halo_s_o_valid[3]),
    .halo_s_o_ready(tile_halo_s_o_ready[3]),
    .halo_s_o_data(tile_halo_s_o_data[3]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[3]),
    .halo_s_i_valid(tile_halo_s_i_valid[3]),
    .halo_s_i_ready(tile_halo_s_i_ready[3]),
    .halo_s_i_data(tile_halo_s_i_data[3]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[3]),
    .halo_w_o_valid(tile_halo_w_o_valid[3]),
    .halo_w_o_ready(tile_halo_w_o_ready[3]),
    .halo_w_o_data(tile_halo_w_o_data[3]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[3]),
    .halo_w_i_valid(tile_halo_w_i_valid[3]),
    .halo_w_i_ready(tile_halo_w_i_ready[3]),
    .halo_w_i_data(tile_halo_w_i_data[3]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(tile_scan_out[3])
  );

  ufd_tile u_tile_4 (
    .clk(row_clk),
    .rst_n(row_rst_n[0]),
    .tile_id(3'd4),
    .ctl_valid(tile_ctl_valid[4]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[4]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[4]),
    .sts_odd(tile_sts_odd[4]),
    .sts_overflow(tile_sts_overflow[4]),
    .sts_error(tile_sts_error[4]),
    .mrg_o_valid(tile_mrg_o_valid[4]),
    .mrg_o_ready(tile_mrg_o_ready[4]),
    .mrg_o_type(tile_mrg_o_type[4]),
    .mrg_o_data(tile_mrg_o_data[4]),
    .mrg_i_valid(tile_mrg_i_valid[4]),
    .mrg_i_type(tile_mrg_i_type[4]),
    .mrg_i_data(tile_mrg_i_data[4]),
    .cor_valid(tile_cor_valid[4]),
    .cor_ready(tile_cor_ready[4]),
    .cor_data(tile_cor_data[4]),
    .cor_east(tile_cor_east[4]),
    .cor_time(tile_cor_time[4]),
    .cor_stamp(tile_cor_stamp[4]),
    .halo_n_o_valid(tile_halo_n_o_valid[4]),
    .halo_n_o_ready(tile_halo_n_o_ready[4]),
    .halo_n_o_data(tile_halo_n_o_data[4]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[4]),
    .halo_n_i_valid(tile_halo_n_i_valid[4]),
    .halo_n_i_ready(tile_halo_n_i_ready[4]),
    .halo_n_i_data(tile_halo_n_i_data[4]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[4]),
    .halo_e_o_valid(tile_halo_e_o_valid[4]),
    .halo_e_o_ready(tile_halo_e_o_ready[4]),
    .halo_e_o_data(tile_halo_e_o_data[4]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[4]),
    .halo_e_i_valid(tile_halo_e_i_valid[4]),
    .halo_e_i_ready(tile_halo_e_i_ready[4]),
    .halo_e_i_data(tile_halo_e_i_data[4]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[4]),
    .halo_s_o_valid(tile_halo_s_o_valid[4]),
    .halo_s_o_ready(tile_halo_s_o_ready[4]),
    .halo_s_o_data(tile_halo_s_o_data[4]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[4]),
    .halo_s_i_valid(tile_halo_s_i_valid[4]),
    .halo_s_i_ready(tile_halo_s_i_ready[4]),
    .halo_s_i_data(tile_halo_s_i_data[4]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[4]),
    .halo_w_o_valid(tile_halo_w_o_valid[4]),
    .halo_w_o_ready(tile_halo_w_o_ready[4]),
    .halo_w_o_data(tile_halo_w_o_data[4]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[4]),
    .halo_w_i_valid(tile_halo_w_i_valid[4]),
    .halo_w_i_ready(tile_halo_w_i_ready[4]),
    .halo_w_i_data(tile_halo_w_i_data[4]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(tile_scan_out[4])
  );

  ufd_tile u_tile_5 (
    .clk(row_clk),
    .rst_n(row_rst_n[1]),
    .tile_id(3'd5),
    .ctl_valid(tile_ctl_valid[5]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[5]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[5]),
    .sts_odd(tile_sts_odd[5]),
    .sts_overflow(tile_sts_overflow[5]),
    .sts_error(tile_sts_error[5]),
    .mrg_o_valid(tile_mrg_o_valid[5]),
    .mrg_o_ready(tile_mrg_o_ready[5]),
    .mrg_o_type(tile_mrg_o_type[5]),
    .mrg_o_data(tile_mrg_o_data[5]),
    .mrg_i_valid(tile_mrg_i_valid[5]),
    .mrg_i_type(tile_mrg_i_type[5]),
    .mrg_i_data(tile_mrg_i_data[5]),
    .cor_valid(tile_cor_valid[5]),
    .cor_ready(tile_cor_ready[5]),
    .cor_data(tile_cor_data[5]),
    .cor_east(tile_cor_east[5]),
    .cor_time(tile_cor_time[5]),
    .cor_stamp(tile_cor_stamp[5]),
    .halo_n_o_valid(tile_halo_n_o_valid[5]),
    .halo_n_o_ready(tile_halo_n_o_ready[5]),
    .halo_n_o_data(tile_halo_n_o_data[5]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[5]),
    .halo_n_i_valid(tile_halo_n_i_valid[5]),
    .halo_n_i_ready(tile_halo_n_i_ready[5]),
    .halo_n_i_data(tile_halo_n_i_data[5]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[5]),
    .halo_e_o_valid(tile_halo_e_o_valid[5]),
    .halo_e_o_ready(tile_halo_e_o_ready[5]),
    .halo_e_o_data(tile_halo_e_o_data[5]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[5]),
    .halo_e_i_valid(tile_halo_e_i_valid[5]),
    .halo_e_i_ready(tile_halo_e_i_ready[5]),
    .halo_e_i_data(tile_halo_e_i_data[5]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[5]),
    .halo_s_o_valid(tile_halo_s_o_valid[5]),
    .halo_s_o_ready(tile_halo_s_o_ready[5]),
    .halo_s_o_data(tile_halo_s_o_data[5]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[5]),
    .halo_s_i_valid(tile_halo_s_i_valid[5]),
    .halo_s_i_ready(tile_halo_s_i_ready[5]),
    .halo_s_i_data(tile_halo_s_i_data[5]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[5]),
    .halo_w_o_valid(tile_halo_w_o_valid[5]),
    .halo_w_o_ready(tile_halo_w_o_ready[5]),
    .halo_w_o_data(tile_halo_w_o_data[5]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[5]),
    .halo_w_i_valid(tile_halo_w_i_valid[5]),
    .halo_w_i_ready(tile_halo_w_i_ready[5]),
    .halo_w_i_data(tile_halo_w_i_data[5]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(tile_scan_out[5])
  );

  ufd_tile u_tile_6 (
    .clk(row_clk),
    .rst_n(row_rst_n[2]),
    .tile_id(3'd6),
    .ctl_valid(tile_ctl_valid[6]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[6]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[6]),
    .sts_odd(tile_sts_odd[6]),
    .sts_overflow(tile_sts_overflow[6]),
    .sts_error(tile_sts_error[6]),
    .mrg_o_valid(tile_mrg_o_valid[6]),
    .mrg_o_ready(tile_mrg_o_ready[6]),
    .mrg_o_type(tile_mrg_o_type[6]),
    .mrg_o_data(tile_mrg_o_data[6]),
    .mrg_i_valid(tile_mrg_i_valid[6]),
    .mrg_i_type(tile_mrg_i_type[6]),
    .mrg_i_data(tile_mrg_i_data[6]),
    .cor_valid(tile_cor_valid[6]),
    .cor_ready(tile_cor_ready[6]),
    .cor_data(tile_cor_data[6]),
    .cor_east(tile_cor_east[6]),
    .cor_time(tile_cor_time[6]),
    .cor_stamp(tile_cor_stamp[6]),
    .halo_n_o_valid(tile_halo_n_o_valid[6]),
    .halo_n_o_ready(tile_halo_n_o_ready[6]),
    .halo_n_o_data(tile_halo_n_o_data[6]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[6]),
    .halo_n_i_valid(tile_halo_n_i_valid[6]),
    .halo_n_i_ready(tile_halo_n_i_ready[6]),
    .halo_n_i_data(tile_halo_n_i_data[6]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[6]),
    .halo_e_o_valid(tile_halo_e_o_valid[6]),
    .halo_e_o_ready(tile_halo_e_o_ready[6]),
    .halo_e_o_data(tile_halo_e_o_data[6]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[6]),
    .halo_e_i_valid(tile_halo_e_i_valid[6]),
    .halo_e_i_ready(tile_halo_e_i_ready[6]),
    .halo_e_i_data(tile_halo_e_i_data[6]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[6]),
    .halo_s_o_valid(tile_halo_s_o_valid[6]),
    .halo_s_o_ready(tile_halo_s_o_ready[6]),
    .halo_s_o_data(tile_halo_s_o_data[6]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[6]),
    .halo_s_i_valid(tile_halo_s_i_valid[6]),
    .halo_s_i_ready(tile_halo_s_i_ready[6]),
    .halo_s_i_data(tile_halo_s_i_data[6]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[6]),
    .halo_w_o_valid(tile_halo_w_o_valid[6]),
    .halo_w_o_ready(tile_halo_w_o_ready[6]),
    .halo_w_o_data(tile_halo_w_o_data[6]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[6]),
    .halo_w_i_valid(tile_halo_w_i_valid[6]),
    .halo_w_i_ready(tile_halo_w_i_ready[6]),
    .halo_w_i_data(tile_halo_w_i_data[6]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(tile_scan_out[6])
  );

  ufd_tile u_tile_7 (
    .clk(row_clk),
    .rst_n(row_rst_n[3]),
    .tile_id(3'd7),
    .ctl_valid(tile_ctl_valid[7]),
    .ctl_op(tile_ctl_op),
    .ctl_dist(tile_ctl_dist),
    .ctl_flush(tile_ctl_flush),
    .syn_events(tile_syn_events[7]),
    .syn_stamp(tile_syn_stamp),
    .syn_filled(tile_syn_filled),
    .sts_done(tile_sts_done[7]),
    .sts_odd(tile_sts_odd[7]),
    .sts_overflow(tile_sts_overflow[7]),
    .sts_error(tile_sts_error[7]),
    .mrg_o_valid(tile_mrg_o_valid[7]),
    .mrg_o_ready(tile_mrg_o_ready[7]),
    .mrg_o_type(tile_mrg_o_type[7]),
    .mrg_o_data(tile_mrg_o_data[7]),
    .mrg_i_valid(tile_mrg_i_valid[7]),
    .mrg_i_type(tile_mrg_i_type[7]),
    .mrg_i_data(tile_mrg_i_data[7]),
    .cor_valid(tile_cor_valid[7]),
    .cor_ready(tile_cor_ready[7]),
    .cor_data(tile_cor_data[7]),
    .cor_east(tile_cor_east[7]),
    .cor_time(tile_cor_time[7]),
    .cor_stamp(tile_cor_stamp[7]),
    .halo_n_o_valid(tile_halo_n_o_valid[7]),
    .halo_n_o_ready(tile_halo_n_o_ready[7]),
    .halo_n_o_data(tile_halo_n_o_data[7]),
    .halo_n_o_stamp(tile_halo_n_o_stamp[7]),
    .halo_n_i_valid(tile_halo_n_i_valid[7]),
    .halo_n_i_ready(tile_halo_n_i_ready[7]),
    .halo_n_i_data(tile_halo_n_i_data[7]),
    .halo_n_i_stamp(tile_halo_n_i_stamp[7]),
    .halo_e_o_valid(tile_halo_e_o_valid[7]),
    .halo_e_o_ready(tile_halo_e_o_ready[7]),
    .halo_e_o_data(tile_halo_e_o_data[7]),
    .halo_e_o_stamp(tile_halo_e_o_stamp[7]),
    .halo_e_i_valid(tile_halo_e_i_valid[7]),
    .halo_e_i_ready(tile_halo_e_i_ready[7]),
    .halo_e_i_data(tile_halo_e_i_data[7]),
    .halo_e_i_stamp(tile_halo_e_i_stamp[7]),
    .halo_s_o_valid(tile_halo_s_o_valid[7]),
    .halo_s_o_ready(tile_halo_s_o_ready[7]),
    .halo_s_o_data(tile_halo_s_o_data[7]),
    .halo_s_o_stamp(tile_halo_s_o_stamp[7]),
    .halo_s_i_valid(tile_halo_s_i_valid[7]),
    .halo_s_i_ready(tile_halo_s_i_ready[7]),
    .halo_s_i_data(tile_halo_s_i_data[7]),
    .halo_s_i_stamp(tile_halo_s_i_stamp[7]),
    .halo_w_o_valid(tile_halo_w_o_valid[7]),
    .halo_w_o_ready(tile_halo_w_o_ready[7]),
    .halo_w_o_data(tile_halo_w_o_data[7]),
    .halo_w_o_stamp(tile_halo_w_o_stamp[7]),
    .halo_w_i_valid(tile_halo_w_i_valid[7]),
    .halo_w_i_ready(tile_halo_w_i_ready[7]),
    .halo_w_i_data(tile_halo_w_i_data[7]),
    .halo_w_i_stamp(tile_halo_w_i_stamp[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(tile_scan_out[7])
  );

  // scan chains of the top's own logic are stitched after synthesis
  for (genvar k = 0; k < NUM_TILES; k++) begin : g_scan
    assign scan_out[2 * k +: 2] = core_scan_out[k];
  end
  assign scan_out[TOP_CHAINS-1:2 * NUM_TILES] = '0;

endmodule
