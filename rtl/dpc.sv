// Hauyne-DPC defect patch capture buffer

module dpc #(
    parameter int LABELS = 96
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        clk_axil,
    input  logic        clk_test,
    input  logic        rst_core_n,
    input  logic        rst_axil_n,
    input  logic        rst_test_n,

    // pixel input
    input  logic [63:0] pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tuser,

    // patch output
    output logic [63:0] patch_tdata,
    output logic        patch_tvalid,
    input  logic        patch_tready,
    output logic        patch_tlast,
    output logic        patch_tuser,

    // control
    input  logic [11:0] axil_awaddr,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    output logic [1:0]  axil_bresp,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    input  logic [11:0] axil_araddr,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        axil_rvalid,
    input  logic        axil_rready,

    // test access port
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,

    // scan
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // clocks
    logic clk;
    logic clk_lite;

    dpc_clock_mux u_core_clock_mux (
        .clk_func  (clk_core),
        .clk_test  (clk_test),
        .test_mode (test_mode),
        .clk_out   (clk)
    );

    dpc_clock_mux u_lite_clock_mux (
        .clk_func  (clk_axil),
        .clk_test  (clk_test),
        .test_mode (test_mode),
        .clk_out   (clk_lite)
    );

    // resets
    logic rst_n;
    logic rst_sync_n;
    logic rst_lite_n;
    logic rst_lite_sync_n;

    dpc_reset_sync u_core_reset (
        .clk        (clk),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    dpc_reset_sync u_lite_reset (
        .clk        (clk_lite),
        .rst_in_n   (rst_axil_n),
        .test_mode  (test_mode),
        .rst_n      (rst_lite_n),
        .rst_sync_n (rst_lite_sync_n)
    );

    // The flow stitches the scan chains.
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in;
    assign scan_out       = '0;

    // memory BIST and datapath hold
    logic        bist_hold;
    logic        dp_clear;
    logic        crop_idle;
    logic        bist_start;
    logic        bist_status_request;
    logic        bist_status_ack;
    logic [17:0] bist_status;
    logic        bist_en;
    logic [15:0] bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic        bist_data_even;
    logic        bist_data_odd;
    logic        bist_expect_even;
    logic        bist_expect_odd;
    logic        bist_clear;
    logic [15:0] bist_fail;

    dpc_mbist u_mbist (
        .clk              (clk),
        .rst_n            (rst_n),
        .rst_sync_n       (rst_sync_n),
        .start_request    (bist_start),
        .rst_test_n       (rst_test_n),
        .status_request   (bist_status_request),
        .status_ack       (bist_status_ack),
        .status_word      (bist_status),
        .bist_hold        (bist_hold),
        .crop_idle        (crop_idle),
        .dp_clear         (dp_clear),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_data_even   (bist_data_even),
        .bist_data_odd    (bist_data_odd),
        .bist_expect_even (bist_expect_even),
        .bist_expect_odd  (bist_expect_odd),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail)
    );

    // test access port, reset directly by TRST
    dpc_tap u_tap (
        .clk_test       (clk_test),
        .rst_n          (rst_test_n),
        .tap_tms        (tap_tms),
        .tap_tdi        (tap_tdi),
        .tap_tdo        (tap_tdo),
        .start_request  (bist_start),
        .status_request (bist_status_request),
        .status_ack     (bist_status_ack),
        .status_word    (bist_status)
    );

    // configuration and counters
    logic [7:0]  cfg_threshold;
    logic        cfg_line_load;
    logic [15:0] cfg_line_number;
    logic        line_start;
    logic [15:0] line_seq;
    logic [15:0] line_number;
    logic [4:0]  line_slot;
    logic [15:0] batch_number;
    logic [8:0]  labels_in_use;
    logic        ev_line;
    logic        ev_patch;
    logic [2:0]  ev_run_drop;
    logic        ev_label_drop;
    logic        ev_batch_drop;
    logic        ev_oversized;
    logic        ev_late;
    logic        ev_stale;
    logic [2:0]  ev_link_drop;

    dpc_axil_regs #(
        .LABELS (LABELS)
    ) u_regs (
        .clk_lite        (clk_lite),
        .rst_lite_n      (rst_lite_n),
        .rst_lite_sync_n (rst_lite_sync_n),
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .axil_awaddr     (axil_awaddr),
        .axil_awvalid    (axil_awvalid),
        .axil_awready    (axil_awready),
        .axil_wdata      (axil_wdata),
        .axil_wstrb      (axil_wstrb),
        .axil_wvalid     (axil_wvalid),
        .axil_wready     (axil_wready),
        .axil_bresp      (axil_bresp),
        .axil_bvalid     (axil_bvalid),
        .axil_bready     (axil_bready),
        .axil_araddr     (axil_araddr),
        .axil_arvalid    (axil_arvalid),
        .axil_arready    (axil_arready),
        .axil_rdata      (axil_rdata),
        .axil_rresp      (axil_rresp),
        .axil_rvalid     (axil_rvalid),
        .axil_rready     (axil_rready),
        .cfg_threshold   (cfg_threshold),
        .cfg_line_load   (cfg_line_load),
        .cfg_line_number (cfg_line_number),
        .line_start      (line_start),
        .line_number     (line_number),
        .dp_clear        (dp_clear),
        .bist_hold       (bist_hold),
        .labels_in_use   (labels_in_use),
        .ev_line         (ev_line),
        .ev_patch        (ev_patch),
        .ev_run_drop     (ev_run_drop),
        .ev_label_drop   (ev_label_drop),
        .ev_batch_drop   (ev_batch_drop),
        .ev_oversized    (ev_oversized),
        .ev_late         (ev_late),
        .ev_stale        (ev_stale),
        .ev_link_drop    (ev_link_drop)
    );

    // pixel input
    logic        wr_valid;
    logic [3:0]  wr_bank;
    logic [8:0]  wr_addr;
    logic [63:0] wr_data;
    logic [2:0]  info_index;
    logic [63:0] info_occupancy;
    logic [7:0]  info_last_word;
    logic [7:0]  info_threshold;
    logic [15:0] info_number;
    logic [4:0]  info_slot;
    logic [10:0] refiled_runs;

    dpc_pixel_in u_pixel_in (
        .clk             (clk),
        .rst_n           (rst_n),
        .dp_clear        (dp_clear),
        .bist_hold       (bist_hold),
        .scan_en         (scan_en),
        .pix_tdata       (pix_tdata),
        .pix_tvalid      (pix_tvalid),
        .pix_tready      (pix_tready),
        .pix_tuser       (pix_tuser),
        .cfg_threshold   (cfg_threshold),
        .cfg_line_load   (cfg_line_load),
        .cfg_line_number (cfg_line_number),
        .line_start      (line_start),
        .line_seq        (line_seq),
        .line_number     (line_number),
        .line_slot       (line_slot),
        .batch_number    (batch_number),
        .ev_line         (ev_line),
        .wr_valid        (wr_valid),
        .wr_bank         (wr_bank),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .info_index      (info_index),
        .info_occupancy  (info_occupancy),
        .info_last_word  (info_last_word),
        .info_threshold  (info_threshold),
        .info_number     (info_number),
        .info_slot       (info_slot),
        .refiled_runs    (refiled_runs)
    );

    // line ring, one BIST bundle per bank
    logic [2:0]       crop_rd_req;
    logic [2:0][3:0]  crop_rd_bank;
    logic [2:0][8:0]  crop_rd_addr;
    logic [2:0]       crop_rd_grant;
    logic [2:0][63:0] crop_rd_data;
    logic [4:0]       crop_tag_slot;
    logic             crop_tag_valid;
    logic [15:0]      crop_tag_line;
    logic             ext_rd_req;
    logic [3:0]       ext_rd_bank;
    logic [8:0]       ext_rd_addr;
    logic             ext_rd_grant;
    logic [63:0]      ext_rd_data;

    dpc_ring u_ring (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .scan_en          (scan_en),
        .wr_valid         (wr_valid),
        .wr_bank          (wr_bank),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .line_start       (line_start),
        .line_slot        (line_slot),
        .line_number      (line_number),
        .crop_rd_req      (crop_rd_req),
        .crop_rd_bank     (crop_rd_bank),
        .crop_rd_addr     (crop_rd_addr),
        .crop_rd_grant    (crop_rd_grant),
        .crop_rd_data     (crop_rd_data),
        .crop_tag_slot    (crop_tag_slot),
        .crop_tag_valid   (crop_tag_valid),
        .crop_tag_line    (crop_tag_line),
        .ext_rd_req       (ext_rd_req),
        .ext_rd_bank      (ext_rd_bank),
        .ext_rd_addr      (ext_rd_addr),
        .ext_rd_grant     (ext_rd_grant),
        .ext_rd_data      (ext_rd_data),
        .bist_en          ({12{bist_en}}),
        .bist_men         (bist_men[11:0]),
        .bist_wen         ({12{bist_wen}}),
        .bist_ren         ({12{bist_ren}}),
        .bist_addr        ({12{bist_addr}}),
        .bist_data_even   ({12{bist_data_even}}),
        .bist_data_odd    ({12{bist_data_odd}}),
        .bist_expect_even ({12{bist_expect_even}}),
        .bist_expect_odd  ({12{bist_expect_odd}}),
        .bist_clear       ({12{bist_clear}}),
        .bist_fail        (bist_fail[11:0])
    );

    // run extractor
    logic        run_valid;
    logic        run_ready;
    logic        run_eol;
    logic [10:0] run_start;
    logic [10:0] run_end;
    logic [7:0]  run_peak;
    logic [15:0] run_line;
    logic [7:0]  run_seq;

    dpc_run_extract u_extract (
        .clk            (clk),
        .rst_n          (rst_n),
        .dp_clear       (dp_clear),
        .bist_hold      (bist_hold),
        .scan_en        (scan_en),
        .line_start     (line_start),
        .line_seq       (line_seq),
        .info_index     (info_index),
        .info_occupancy (info_occupancy),
        .info_last_word (info_last_word),
        .info_threshold (info_threshold),
        .info_number    (info_number),
        .info_slot      (info_slot),
        .refiled_runs   (refiled_runs),
        .ext_rd_req     (ext_rd_req),
        .ext_rd_bank    (ext_rd_bank),
        .ext_rd_addr    (ext_rd_addr),
        .ext_rd_grant   (ext_rd_grant),
        .ext_rd_data    (ext_rd_data),
        .run_valid      (run_valid),
        .run_ready      (run_ready),
        .run_eol        (run_eol),
        .run_start      (run_start),
        .run_end        (run_end),
        .run_peak       (run_peak),
        .run_line       (run_line),
        .run_seq        (run_seq),
        .ev_run_drop    (ev_run_drop),
        .ev_link_drop   (ev_link_drop)
    );

    // run linker with the label table and the run buffers
    logic        op_valid;
    logic [1:0]  op_kind;
    logic [7:0]  op_label;
    logic [7:0]  op_other;
    logic [3:0]  op_age;
    logic [3:0]  op_other_age;
    logic [10:0] op_start;
    logic [10:0] op_end;
    logic [7:0]  op_peak;
    logic [15:0] op_line;
    logic [7:0]  op_seq;
    logic        op_space;
    logic        close_valid;
    logic [7:0]  close_label;
    logic [3:0]  close_age;
    logic        close_oversized;
    logic        close_any;
    logic        close_release;
    logic        batch_scanned;

    dpc_run_link #(
        .LABELS (LABELS)
    ) u_link (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .scan_en          (scan_en),
        .run_valid        (run_valid),
        .run_ready        (run_ready),
        .run_eol          (run_eol),
        .run_start        (run_start),
        .run_end          (run_end),
        .run_peak         (run_peak),
        .run_line         (run_line),
        .run_seq          (run_seq),
        .op_valid         (op_valid),
        .op_kind          (op_kind),
        .op_label         (op_label),
        .op_other         (op_other),
        .op_age           (op_age),
        .op_other_age     (op_other_age),
        .op_start         (op_start),
        .op_end           (op_end),
        .op_peak          (op_peak),
        .op_line          (op_line),
        .op_seq           (op_seq),
        .op_space         (op_space),
        .close_valid      (close_valid),
        .close_label      (close_label),
        .close_age        (close_age),
        .close_oversized  (close_oversized),
        .close_any        (close_any),
        .close_release    (close_release),
        .batch_scanned    (batch_scanned),
        .labels_in_use    (labels_in_use),
        .ev_label_drop    (ev_label_drop),
        .bist_en          ({2{bist_en}}),
        .bist_men         (bist_men[13:12]),
        .bist_wen         ({2{bist_wen}}),
        .bist_ren         ({2{bist_ren}}),
        .bist_addr        ({2{bist_addr[7:0]}}),
        .bist_data_even   ({2{bist_data_even}}),
        .bist_data_odd    ({2{bist_data_odd}}),
        .bist_expect_even ({2{bist_expect_even}}),
        .bist_expect_odd  ({2{bist_expect_odd}}),
        .bist_clear       ({2{bist_clear}}),
        .bist_fail        (bist_fail[13:12])
    );

    // region store with the record macros and the crop queue
    logic        done_valid;
    logic [15:0] done_line;
    logic [7:0]  done_seq;
    logic        done_ack;
    logic        close_read;
    logic [7:0]  close_read_label;
    logic        close_read_grant;
    logic [14:0] record_count;
    logic [23:0] record_xsum;
    logic [15:0] record_ysum;
    logic [7:0]  record_peak;
    logic        entry_valid;
    logic [3:0]  entry_index;
    logic [10:0] entry_cx;
    logic [15:0] entry_cy;
    logic [14:0] entry_count;
    logic [7:0]  entry_peak;
    logic [3:0]  entry_height;
    logic        entry_ready;
    logic        batch_commit;
    logic [3:0]  batch_count;
    logic [7:0]  batch_seq;
    logic        batch_room;
    logic        req_valid;
    logic        req_ready;
    logic [7:0]  req_seq;
    logic [10:0] req_cx;
    logic [15:0] req_cy;
    logic [14:0] req_count;
    logic [7:0]  req_peak;
    logic [3:0]  req_height;

    dpc_region_store #(
        .LABELS (LABELS)
    ) u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .scan_en          (scan_en),
        .op_valid         (op_valid),
        .op_kind          (op_kind),
        .op_label         (op_label),
        .op_other         (op_other),
        .op_age           (op_age),
        .op_other_age     (op_other_age),
        .op_start         (op_start),
        .op_end           (op_end),
        .op_peak          (op_peak),
        .op_line          (op_line),
        .op_seq           (op_seq),
        .op_space         (op_space),
        .done_valid       (done_valid),
        .done_line        (done_line),
        .done_seq         (done_seq),
        .done_ack         (done_ack),
        .close_read       (close_read),
        .close_read_label (close_read_label),
        .close_read_grant (close_read_grant),
        .record_count     (record_count),
        .record_xsum      (record_xsum),
        .record_ysum      (record_ysum),
        .record_peak      (record_peak),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .entry_cx         (entry_cx),
        .entry_cy         (entry_cy),
        .entry_count      (entry_count),
        .entry_peak       (entry_peak),
        .entry_height     (entry_height),
        .entry_ready      (entry_ready),
        .batch_commit     (batch_commit),
        .batch_count      (batch_count),
        .batch_seq        (batch_seq),
        .batch_room       (batch_room),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_seq          (req_seq),
        .req_cx           (req_cx),
        .req_cy           (req_cy),
        .req_count        (req_count),
        .req_peak         (req_peak),
        .req_height       (req_height),
        .bist_en          ({2{bist_en}}),
        .bist_men         (bist_men[15:14]),
        .bist_wen         ({2{bist_wen}}),
        .bist_ren         ({2{bist_ren}}),
        .bist_addr        ({2{bist_addr[7:0]}}),
        .bist_data_even   ({2{bist_data_even}}),
        .bist_data_odd    ({2{bist_data_odd}}),
        .bist_expect_even ({2{bist_expect_even}}),
        .bist_expect_odd  ({2{bist_expect_odd}}),
        .bist_clear       ({2{bist_clear}}),
        .bist_fail        (bist_fail[15:14])
    );

    // close unit with the centroid dividers
    dpc_close u_close (
        .clk              (clk),
        .rst_n            (rst_n),
        .dp_clear         (dp_clear),
        .done_valid       (done_valid),
        .done_line        (done_line),
        .done_seq         (done_seq),
        .done_ack         (done_ack),
        .close_valid      (close_valid),
        .close_label      (close_label),
        .close_age        (close_age),
        .close_oversized  (close_oversized),
        .close_any        (close_any),
        .close_release    (close_release),
        .batch_scanned    (batch_scanned),
        .close_read       (close_read),
        .close_read_label (close_read_label),
        .close_read_grant (close_read_grant),
        .record_count     (record_count),
        .record_xsum      (record_xsum),
        .record_ysum      (record_ysum),
        .record_peak      (record_peak),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .entry_cx         (entry_cx),
        .entry_cy         (entry_cy),
        .entry_count      (entry_count),
        .entry_peak       (entry_peak),
        .entry_height     (entry_height),
        .entry_ready      (entry_ready),
        .batch_commit     (batch_commit),
        .batch_count      (batch_count),
        .batch_seq        (batch_seq),
        .batch_room       (batch_room),
        .ev_oversized     (ev_oversized),
        .ev_batch_drop    (ev_batch_drop)
    );

    // crop engine and patch output
    dpc_crop u_crop (
        .clk            (clk),
        .rst_n          (rst_n),
        .dp_clear       (dp_clear),
        .bist_hold      (bist_hold),
        .scan_en        (scan_en),
        .line_start     (line_start),
        .line_seq       (line_seq[7:0]),
        .line_slot      (line_slot),
        .batch_number   (batch_number),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_seq        (req_seq),
        .req_cx         (req_cx),
        .req_cy         (req_cy),
        .req_count      (req_count),
        .req_peak       (req_peak),
        .req_height     (req_height),
        .crop_rd_req    (crop_rd_req),
        .crop_rd_bank   (crop_rd_bank),
        .crop_rd_addr   (crop_rd_addr),
        .crop_rd_grant  (crop_rd_grant),
        .crop_rd_data   (crop_rd_data),
        .crop_tag_slot  (crop_tag_slot),
        .crop_tag_valid (crop_tag_valid),
        .crop_tag_line  (crop_tag_line),
        .patch_tdata    (patch_tdata),
        .patch_tvalid   (patch_tvalid),
        .patch_tready   (patch_tready),
        .patch_tlast    (patch_tlast),
        .patch_tuser    (patch_tuser),
        .crop_idle      (crop_idle),
        .ev_patch       (ev_patch),
        .ev_late        (ev_late),
        .ev_stale       (ev_stale)
    );

endmodule
