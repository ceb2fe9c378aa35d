// Site partition: capture, frame lock, reorder into four banks, readback and the source serializer.
module dss_site #(
  parameter P = 128            // offsets searched per cycle, a divisor of 128 from 16 to 128
) (
  input  wire [127:0] cap_data,
  input  wire         cap_valid,
  output wire [63:0]  src_data,
  output wire         src_valid,
  input  wire         dn_valid,
  input  wire         dn_write,
  input  wire         dn_bcast,
  input  wire [1:0]   dn_site,
  input  wire [1:0]   dn_space,
  input  wire [9:0]   dn_addr,
  input  wire [63:0]  dn_wdata,
  input  wire [4:0]   dn_stb,
  input  wire [3:0]   dn_mask,
  output wire         up_valid,
  output wire [1:0]   up_site,
  output wire         up_err,
  output wire [31:0]  up_rdata,
  output wire         dnx_valid,
  output wire         dnx_write,
  output wire         dnx_bcast,
  output wire [1:0]   dnx_site,
  output wire [1:0]   dnx_space,
  output wire [9:0]   dnx_addr,
  output wire [63:0]  dnx_wdata,
  output wire [4:0]   dnx_stb,
  output wire [3:0]   dnx_mask,
  input  wire         upx_valid,
  input  wire [1:0]   upx_site,
  input  wire         upx_err,
  input  wire [31:0]  upx_rdata,
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  output wire         rec_done,
  output wire [1:0]   rec_code,
  input  wire [1:0]   site_id,
  input  wire         site_outer
);

  // RESET
  wire reset_n;

  dss_rst_sync u_rst_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // SITE CONTROL
  wire        register_write;
  wire [5:0]  register_index;
  wire [31:0] register_wdata;
  wire [31:0] register_rdata;
  wire        wave_write;
  wire        wave_read;
  wire        wave_ignored;
  wire [8:0]  wave_address;
  wire [63:0] wave_wdata;
  wire [63:0] wave_rdata;
  wire        readback_read;
  wire [9:0]  readback_position;
  wire [31:0] readback_rdata;
  wire [4:0]  strobe;
  wire        reading;
  wire        reading_half;
  wire        source_stopped;
  wire        source_playing;
  wire        lock_write_ahead;

  ctl_bus u_ctl_bus (
    .clk               (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .site_id           (site_id),
    .site_outer        (site_outer),
    .dn_valid          (dn_valid),
    .dn_write          (dn_write),
    .dn_bcast          (dn_bcast),
    .dn_site           (dn_site),
    .dn_space          (dn_space),
    .dn_addr           (dn_addr),
    .dn_wdata          (dn_wdata),
    .dn_stb            (dn_stb),
    .dn_mask           (dn_mask),
    .dnx_valid         (dnx_valid),
    .dnx_write         (dnx_write),
    .dnx_bcast         (dnx_bcast),
    .dnx_site          (dnx_site),
    .dnx_space         (dnx_space),
    .dnx_addr          (dnx_addr),
    .dnx_wdata         (dnx_wdata),
    .dnx_stb           (dnx_stb),
    .dnx_mask          (dnx_mask),
    .upx_valid         (upx_valid),
    .upx_site          (upx_site),
    .upx_err           (upx_err),
    .upx_rdata         (upx_rdata),
    .up_valid          (up_valid),
    .up_site           (up_site),
    .up_err            (up_err),
    .up_rdata          (up_rdata),
    .register_write    (register_write),
    .register_index    (register_index),
    .register_wdata    (register_wdata),
    .register_rdata    (register_rdata),
    .reading           (reading),
    .source_stopped    (source_stopped),
    .source_playing    (source_playing),
    .wave_write        (wave_write),
    .wave_read         (wave_read),
    .wave_ignored      (wave_ignored),
    .wave_address      (wave_address),
    .wave_wdata        (wave_wdata),
    .wave_rdata        (wave_rdata),
    .readback_read     (readback_read),
    .readback_position (readback_position),
    .readback_rdata    (readback_rdata),
    .strobe            (strobe),
    .lock_write_ahead  (lock_write_ahead)
  );

  wire [10:0] record_length;
  wire [10:0] multiplier;
  wire [31:0] sync_pattern;
  wire [31:0] sync_mask;
  wire [11:0] frame_period;
  wire [3:0]  run_count;
  wire [3:0]  miss_count;
  wire [4:0]  sample_width;
  wire        trigger_mode;
  wire        trig_stop_taken;
  wire [11:0] first_sample;
  wire [12:0] samples;
  wire [15:0] repeats;
  wire        capture_config_write;
  wire        lock_config_write;
  wire        source_config_write;
  wire [1:0]  release_half;
  wire        readback_open;
  wire        readback_close;
  wire [1:0]  lock_state;
  wire [6:0]  lock_offset;
  wire [3:0]  half_state;
  wire        record_armed;
  wire [1:0]  last_code;
  wire        last_loss;
  wire [15:0] refused;
  wire        source_armed;
  wire        source_refused;
  wire        source_accepted;
  wire [15:0] bubbles;

  ctl_regs #(
    .P (P)
  ) u_ctl_regs (
    .clk                  (clk_core),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .write                (register_write),
    .index                (register_index),
    .wdata                (register_wdata),
    .rdata                (register_rdata),
    .site_id              (site_id),
    .site_outer           (site_outer),
    .lock_state           (lock_state),
    .lock_offset          (lock_offset),
    .half_state           (half_state),
    .record_armed         (record_armed),
    .last_code            (last_code),
    .last_loss            (last_loss),
    .refused              (refused),
    .source_playing       (source_playing),
    .source_armed         (source_armed),
    .source_refused       (source_refused),
    .source_accepted      (source_accepted),
    .wave_ignored         (wave_ignored),
    .bubbles              (bubbles),
    .record_length        (record_length),
    .multiplier           (multiplier),
    .sync_pattern         (sync_pattern),
    .sync_mask            (sync_mask),
    .frame_period         (frame_period),
    .run_count            (run_count),
    .miss_count           (miss_count),
    .sample_width         (sample_width),
    .trigger_mode         (trigger_mode),
    .trig_stop_taken      (trig_stop_taken),
    .first_sample         (first_sample),
    .samples              (samples),
    .repeats              (repeats),
    .capture_config_write (capture_config_write),
    .lock_config_write    (lock_config_write),
    .source_config_write  (source_config_write),
    .release_half         (release_half),
    .readback_open        (readback_open),
    .readback_close       (readback_close)
  );

  // CAPTURE FRONT END
  wire [158:0] search_window;
  wire [255:1] align_window;
  wire         window_new;
  wire         search_live;
  wire         align_live;

  cfe_window u_cfe_window (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .search_live   (search_live),
    .align_live    (align_live),
    .search_window (search_window),
    .align_window  (align_window),
    .window_new    (window_new)
  );

  // FRAME-SYNC SEARCH
  wire [P-1:0] match;
  wire         match_valid;
  wire [6:0]   match_base;
  wire         hunt;
  wire         restart;
  wire         found_valid;
  wire         found;
  wire [6:0]   found_offset;
  wire         check_hit;
  wire         check_ahead;
  wire [11:0]  search_position;

  fss_search #(
    .P (P)
  ) u_fss_search (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .window         (search_window),
    .window_new     (window_new),
    .sync_pattern   (sync_pattern),
    .sync_mask      (sync_mask),
    .frame_period   (frame_period),
    .hunt           (hunt),
    .restart        (restart),
    .restart_offset (found_offset),
    .live           (search_live),
    .position       (search_position),
    .match          (match),
    .match_valid    (match_valid),
    .match_base     (match_base)
  );

  fss_encode #(
    .P (P)
  ) u_fss_encode (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .match        (match),
    .match_valid  (match_valid),
    .match_base   (match_base),
    .offset       (lock_offset),
    .found_valid  (found_valid),
    .found        (found),
    .found_offset (found_offset),
    .check_hit    (check_hit),
    .check_ahead  (check_ahead)
  );

  // FRAME-LOCK LOOP
  wire [6:0] aligner_shift;
  wire       locked;
  wire       locked_after;
  wire       boundary;
  wire       next_boundary;
  wire       boundary_ahead;
  wire       loss;

  fll_loop u_fll_loop (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .word_valid   (found_valid),
    .found        (found),
    .found_offset (found_offset),
    .check_hit    (check_hit),
    .frame_period (frame_period),
    .run_count    (run_count),
    .miss_count   (miss_count),
    .config_write (lock_config_write),
    .state        (lock_state),
    .offset       (lock_offset),
    .shift        (aligner_shift),
    .hunt         (hunt),
    .restart      (restart),
    .locked       (locked),
    .locked_after  (locked_after),
    .boundary     (boundary),
    .next_boundary (next_boundary),
    .boundary_ahead (boundary_ahead),
    .loss         (loss)
  );

  // COMPARE AND ALIGNER ENABLES
  wire active;

  fss_live u_fss_live (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .position         (search_position),
    .frame_period     (frame_period),
    .hunt             (hunt),
    .check_ahead      (check_ahead),
    .match_valid      (match_valid),
    .boundary_ahead   (boundary_ahead),
    .lock_write_ahead (lock_write_ahead),
    .record_active    (active),
    .search_live      (search_live),
    .align_live       (align_live)
  );

  // ALIGNER
  wire [127:0] aligned;
  wire         aligned_valid;

  aln_select u_aln_select (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .window        (align_window),
    .window_new    (window_new),
    .live          (align_live),
    .shift         (aligner_shift),
    .aligned       (aligned),
    .aligned_valid (aligned_valid)
  );

  // RECORD CONTROL
  wire        setup_busy;
  wire        setup_valid;
  wire [39:0] first_address;
  wire [9:0]  step;
  wire [10:0] wrap;
  wire        setup_swap;
  wire        setup_hold;
  wire        setup_resume;
  wire        load;
  wire        take;
  wire        half;

  reo_setup u_reo_setup (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .config_write  (capture_config_write),
    .hold          (setup_hold),
    .resume        (setup_resume),
    .length        (record_length),
    .multiplier    (multiplier),
    .busy          (setup_busy),
    .valid         (setup_valid),
    .first_address (first_address),
    .step          (step),
    .wrap          (wrap),
    .swap          (setup_swap)
  );

  bnk_record u_bnk_record (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .capture_start  (strobe[0]),
    .capture_stop   (strobe[1]),
    .setup_busy     (setup_busy),
    .setup_valid    (setup_valid),
    .setup_hold     (setup_hold),
    .setup_resume   (setup_resume),
    .record_words   (record_length[10:2]),
    .word_valid     (found_valid),
    .locked         (locked),
    .locked_after   (locked_after),
    .boundary       (boundary),
    .next_boundary  (next_boundary),
    .loss           (loss),
    .offset_zero    (lock_offset == 7'd0),
    .release_half   (release_half),
    .readback_open  (readback_open),
    .readback_close (readback_close),
    .load           (load),
    .active         (active),
    .take           (take),
    .half           (half),
    .half_state     (half_state),
    .armed          (record_armed),
    .reading        (reading),
    .reading_half   (reading_half),
    .last_code      (last_code),
    .last_loss      (last_loss),
    .refused        (refused),
    .rec_done       (rec_done),
    .rec_code       (rec_code)
  );

  // REORDER
  wire [127:0] bank_data;
  wire [31:0]  bank_word;

  reo_lanes u_reo_lanes (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .aligned       (aligned),
    .aligned_valid (aligned_valid),
    .active        (active),
    .load          (load),
    .swap          (setup_swap),
    .first_address (first_address),
    .step          (step),
    .wrap          (wrap),
    .advance       (take),
    .bank_data     (bank_data),
    .bank_word     (bank_word)
  );

  // BANKS AND READBACK
  wire [3:0]   read_enable;
  wire [35:0]  read_address;
  wire [127:0] read_data;

  bnk_banks u_bnk_banks (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .take         (take),
    .half         (half),
    .bank_data    (bank_data),
    .bank_word    (bank_word),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  rdb_read u_rdb_read (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .request      (readback_read),
    .position     (readback_position),
    .reading_half (reading_half),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .data         (readback_rdata)
  );

  // SOURCE SERIALIZER
  wire        source_setup_busy;
  wire        source_fits;
  wire [8:0]  setup_first_word;
  wire [5:0]  setup_first_offset;
  wire [8:0]  setup_last_word;
  wire [6:0]  setup_last_bits;
  wire        setup_single;
  wire [6:0]  setup_single_bits;
  wire        setup_merge;
  wire        source_setup_hold;
  wire        source_setup_resume;

  ser_setup u_ser_setup (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .config_write (source_config_write),
    .hold         (source_setup_hold),
    .resume       (source_setup_resume),
    .width        (sample_width),
    .first_sample (first_sample),
    .samples      (samples),
    .busy         (source_setup_busy),
    .fits         (source_fits),
    .first_word   (setup_first_word),
    .first_offset (setup_first_offset),
    .last_word    (setup_last_word),
    .last_bits    (setup_last_bits),
    .single       (setup_single),
    .single_bits  (setup_single_bits),
    .merge        (setup_merge)
  );

  wire       slot_valid;
  wire       slot_read;
  wire [8:0] slot_address;
  wire [1:0] slot_kind;
  wire       slot_merge;
  wire       slot_final;
  wire       begin_play;
  wire       clear_bubbles;
  wire       flush;
  wire [5:0] first_offset;
  wire [6:0] last_bits;
  wire       single;
  wire [6:0] single_bits;
  wire       done;

  // A trigger strobe ends a play, with trig_stop taken, as a source stop does
  wire source_stop = strobe[3] | (strobe[4] & trig_stop_taken & source_playing);

  ser_issue u_ser_issue (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .source_start       (strobe[2]),
    .source_stop        (source_stop),
    .trigger            (strobe[4]),
    .trigger_mode       (trigger_mode),
    .repeats            (repeats),
    .setup_busy         (source_setup_busy),
    .setup_fits         (source_fits),
    .setup_hold         (source_setup_hold),
    .setup_resume       (source_setup_resume),
    .setup_first_word   (setup_first_word),
    .setup_first_offset (setup_first_offset),
    .setup_last_word    (setup_last_word),
    .setup_last_bits    (setup_last_bits),
    .setup_single       (setup_single),
    .setup_single_bits  (setup_single_bits),
    .setup_merge        (setup_merge),
    .done               (done),
    .slot_valid         (slot_valid),
    .slot_read          (slot_read),
    .slot_address       (slot_address),
    .slot_kind          (slot_kind),
    .slot_merge         (slot_merge),
    .slot_final         (slot_final),
    .begin_play         (begin_play),
    .clear_bubbles      (clear_bubbles),
    .flush              (flush),
    .first_offset       (first_offset),
    .last_bits          (last_bits),
    .single             (single),
    .single_bits        (single_bits),
    .playing            (source_playing),
    .armed              (source_armed),
    .stopped            (source_stopped),
    .accepted           (source_accepted),
    .refused            (source_refused)
  );

  ser_wave u_ser_wave (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .slot_read    (slot_read),
    .slot_address (slot_address),
    .bus_write    (wave_write),
    .bus_read     (wave_read),
    .bus_address  (wave_address),
    .bus_wdata    (wave_wdata),
    .data         (wave_rdata)
  );

  ser_packer u_ser_packer (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .begin_play   (begin_play),
    .clear_bubbles (clear_bubbles),
    .slot_valid   (slot_valid),
    .slot_kind    (slot_kind),
    .slot_merge   (slot_merge),
    .slot_final   (slot_final),
    .read_data    (wave_rdata),
    .first_offset (first_offset),
    .last_bits    (last_bits),
    .single       (single),
    .single_bits  (single_bits),
    .done         (done),
    .bubbles      (bubbles),
    .src_data     (src_data),
    .src_valid    (src_valid)
  );

endmodule
