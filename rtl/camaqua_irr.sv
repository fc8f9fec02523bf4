// camaqua-irr specular interreflection rejecter

module camaqua_irr #(
    parameter int NEIGHBOR_RADIUS = 1
) (
    input  logic         clk,
    input  logic         ctrl_clk,
    input  logic         rst_n,
    input  logic         ctrl_rst_n,
    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic [111:0] cand_data,
    output logic         point_valid,
    input  logic         point_ready,
    output logic [31:0]  point_data,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         irq,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Scan chains are stitched after synthesis, and bit 111 of a beat is reserved.
    logic unused_inputs;

    assign unused_inputs = ^{scan_in, cand_data[111], s_axi_awaddr[1:0], s_axi_araddr[1:0]};
    assign scan_out = 8'd0;
    assign s_axi_bresp = 2'd0;
    assign s_axi_rresp = 2'd0;

    // core reset
    logic core_reset_async_n;
    logic core_reset_first;
    logic reset;

    irr_reset_sync u_core_reset_sync (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .synced_reset_n(core_reset_async_n)
    );

    // The synchronizer output is resampled here for every reset of the domain, the port handshake flops included, so
    // that all of them enter and leave reset on one edge.
    always_ff @(posedge clk) begin
        core_reset_first <= !core_reset_async_n;
        reset <= core_reset_first;
    end

    // control reset
    logic ctrl_reset_async_n;
    logic ctrl_reset_first;
    logic ctrl_reset;

    irr_reset_sync u_ctrl_reset_sync (
        .clk(ctrl_clk),
        .reset_n(ctrl_rst_n),
        .test_mode(test_mode),
        .synced_reset_n(ctrl_reset_async_n)
    );

    always_ff @(posedge ctrl_clk) begin
        ctrl_reset_first <= !ctrl_reset_async_n;
        ctrl_reset <= ctrl_reset_first;
    end

    // core reset seen in the control domain, for the AXI ready flops, resampled like the others
    logic core_reset_ctrl_async_n;
    logic core_reset_ctrl_first;
    logic core_reset_ctrl;

    irr_reset_sync u_core_reset_ctrl_sync (
        .clk(ctrl_clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .synced_reset_n(core_reset_ctrl_async_n)
    );

    always_ff @(posedge ctrl_clk) begin
        core_reset_ctrl_first <= !core_reset_ctrl_async_n;
        core_reset_ctrl <= core_reset_ctrl_first;
    end

    // register file
    logic         enable;
    logic         history_clear_pending;
    logic [138:0] applied_config;
    logic         history_clear_taken;
    logic [1:0]   profile_count;
    logic [1:0]   framing_count;
    logic [1:0]   noreturn_count;
    logic [1:0]   stall_count;

    irr_registers u_registers (
        .ctrl_clk(ctrl_clk),
        .reset(ctrl_reset),
        .core_reset(core_reset_ctrl),
        .test_enable(scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr[11:2]),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr[11:2]),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .irq(irq),
        .enable(enable),
        .history_clear_pending(history_clear_pending),
        .applied_config(applied_config),
        .history_clear_taken(history_clear_taken),
        .profile_count(profile_count),
        .framing_count(framing_count),
        .noreturn_count(noreturn_count),
        .stall_count(stall_count)
    );

    // ingress
    logic         trace_start;
    logic [10:0]  trace_captured;
    logic         trace_capturing;
    logic         col_valid;
    logic [9:0]   col_index;
    logic [47:0]  col_rows;
    logic [29:0]  col_intensity;
    logic [17:0]  col_width;
    logic [2:0]   col_mask;
    logic         col_first;
    logic         col_last;
    logic         profile_start;

    irr_ingress u_ingress (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .cand_valid(cand_valid),
        .cand_ready(cand_ready),
        .cand_data(cand_data[110:0]),
        .enable(enable),
        .trace_start(trace_start),
        .trace_captured(trace_captured),
        .trace_capturing(trace_capturing),
        .col_valid(col_valid),
        .col_index(col_index),
        .col_rows(col_rows),
        .col_intensity(col_intensity),
        .col_width(col_width),
        .col_mask(col_mask),
        .col_first(col_first),
        .col_last(col_last),
        .profile_start(profile_start),
        .framing_count(framing_count),
        .stall_count(stall_count)
    );

    // profile-static shadow of the applied bank, loaded on the edge that takes column 0
    wire [138:0] shadow_config;

    for (genvar slice = 0; slice < 5; slice++) begin : g_shadow
        localparam int LOW = 28 * slice;
        localparam int WIDTH = (slice == 4) ? 139 - LOW : 28;

        logic             slice_clk;
        logic [WIDTH-1:0] value;

        irr_clock_gate u_gate (
            .clk(clk),
            .enable(profile_start),
            .test_enable(scan_en),
            .gated_clk(slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            value <= applied_config[LOW +: WIDTH];
        end

        assign shadow_config[LOW +: WIDTH] = value;
    end

    logic [15:0] cfg_b0;
    logic [15:0] cfg_b1;
    logic [15:0] cfg_b2;
    logic [15:0] cfg_h;
    logic [27:0] cfg_weights;
    logic [7:0]  cfg_mirror_gain;
    logic [15:0] cfg_mirror_tol;
    logic [14:0] cfg_nr_cost;
    logic [7:0]  cfg_gap_cost;

    assign cfg_b0 = shadow_config[15:0];
    assign cfg_b1 = shadow_config[31:16];
    assign cfg_b2 = shadow_config[47:32];
    assign cfg_h = shadow_config[63:48];
    assign cfg_weights = shadow_config[91:64];
    assign cfg_mirror_gain = shadow_config[99:92];
    assign cfg_mirror_tol = shadow_config[115:100];
    assign cfg_nr_cost = shadow_config[130:116];
    assign cfg_gap_cost = shadow_config[138:131];

    // history buffer and history clear
    logic       hist_on;
    logic       hist_buffer;
    logic       history_clear;
    logic [1:0] history_written;
    logic       clear_event;
    logic       clear_event_delayed;

    assign history_clear = profile_start & history_clear_pending;

    // hist_buffer starts at 1 so that the first profile after a reset gets buffer 0.
    always_ff @(posedge clk) begin
        if (reset) begin
            hist_on <= 1'b0;
            hist_buffer <= 1'b1;
        end else if (profile_start) begin
            hist_on <= history_written[!hist_buffer] & !history_clear;
            hist_buffer <= !hist_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            clear_event <= 1'b0;
            clear_event_delayed <= 1'b0;
        end else begin
            clear_event <= history_clear;
            clear_event_delayed <= clear_event;
        end
    end

    assign history_clear_taken = clear_event | clear_event_delayed;

    // scoring pipeline
    logic        hist_read_enable;
    logic [8:0]  hist_read_address;
    logic        hist_read_buffer;
    logic [31:0] hist_read_data_0;
    logic [31:0] hist_read_data_1;
    logic        decision_valid;
    logic [9:0]  decision_index;
    logic [7:0]  decision_survivor;
    logic        decision_last;
    logic [1:0]  final_state;

    // window
    logic                                score_valid;
    logic                                score_first;
    logic                                score_last;
    logic [48*(2*NEIGHBOR_RADIUS+1)-1:0] score_rows;
    logic [3*(2*NEIGHBOR_RADIUS+1)-1:0]  score_mask;
    logic [47:0]                         score_center_rows;
    logic [2:0]                          score_center_mask;
    logic [47:0]                         score_previous_rows;
    logic [29:0]                         score_intensity;
    logic [17:0]                         score_width;

    // terms
    logic [23:0]  band_term;
    logic [23:0]  neighbor_term;
    logic [15:0]  history_row;
    logic         history_row_valid;
    logic [16:0]  history_slope;
    logic         history_slope_valid;
    logic [2:0]   mirror_hit;

    // branch metric
    logic         branch_valid;
    logic         branch_first;
    logic         branch_last;
    logic [47:0]  node_cost;
    logic [107:0] jump_cost;
    logic [233:0] jump_delta;

    irr_window #(
        .NEIGHBOR_RADIUS(NEIGHBOR_RADIUS)
    ) u_window (
        .clk                (clk),
        .reset              (reset),
        .scan_enable        (scan_en),
        .col_valid          (col_valid),
        .col_rows           (col_rows),
        .col_intensity      (col_intensity),
        .col_width          (col_width),
        .col_mask           (col_mask),
        .col_first          (col_first),
        .col_last           (col_last),
        .score_valid        (score_valid),
        .score_first        (score_first),
        .score_last         (score_last),
        .score_rows         (score_rows),
        .score_mask         (score_mask),
        .score_center_rows  (score_center_rows),
        .score_center_mask  (score_center_mask),
        .score_previous_rows(score_previous_rows),
        .score_intensity    (score_intensity),
        .score_width        (score_width)
    );

    irr_history u_history (
        .clk                (clk),
        .reset              (reset),
        .scan_enable        (scan_en),
        .col_valid          (col_valid),
        .col_first          (col_first),
        .hist_on            (hist_on),
        .hist_buffer        (hist_buffer),
        .score_valid        (score_valid),
        .score_first        (score_first),
        .score_last         (score_last),
        .hist_read_data_0   (hist_read_data_0),
        .hist_read_data_1   (hist_read_data_1),
        .hist_read_enable   (hist_read_enable),
        .hist_read_address  (hist_read_address),
        .hist_read_buffer   (hist_read_buffer),
        .history_row        (history_row),
        .history_row_valid  (history_row_valid),
        .history_slope      (history_slope),
        .history_slope_valid(history_slope_valid)
    );

    irr_band_scorer u_band_scorer (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_en),
        .score_valid      (score_valid),
        .score_last       (score_last),
        .score_center_rows(score_center_rows),
        .cfg_b0           (cfg_b0),
        .cfg_b1           (cfg_b1),
        .cfg_b2           (cfg_b2),
        .cfg_h            (cfg_h),
        .band_term        (band_term)
    );

    irr_neighbor_scorer #(
        .NEIGHBOR_RADIUS(NEIGHBOR_RADIUS)
    ) u_neighbor_scorer (
        .clk          (clk),
        .score_rows   (score_rows),
        .score_mask   (score_mask),
        .neighbor_term(neighbor_term)
    );

    irr_mirror_predictor u_mirror_predictor (
        .clk                (clk),
        .score_center_rows  (score_center_rows),
        .score_center_mask  (score_center_mask),
        .score_intensity    (score_intensity),
        .history_slope      (history_slope),
        .history_slope_valid(history_slope_valid),
        .cfg_mirror_gain    (cfg_mirror_gain),
        .cfg_mirror_tol     (cfg_mirror_tol),
        .mirror_hit         (mirror_hit)
    );

    irr_branch_metric u_branch_metric (
        .clk                (clk),
        .reset              (reset),
        .score_valid        (score_valid),
        .score_first        (score_first),
        .score_last         (score_last),
        .score_center_rows  (score_center_rows),
        .score_center_mask  (score_center_mask),
        .score_previous_rows(score_previous_rows),
        .score_intensity    (score_intensity),
        .score_width        (score_width),
        .band_term          (band_term),
        .history_row        (history_row),
        .history_row_valid  (history_row_valid),
        .neighbor_term      (neighbor_term),
        .mirror_hit         (mirror_hit),
        .cfg_weights        (cfg_weights),
        .cfg_gap_cost       (cfg_gap_cost),
        .branch_valid       (branch_valid),
        .branch_first       (branch_first),
        .branch_last        (branch_last),
        .node_cost          (node_cost),
        .jump_cost          (jump_cost),
        .jump_delta         (jump_delta)
    );

    irr_trellis u_trellis (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_en),
        .branch_valid     (branch_valid),
        .branch_first     (branch_first),
        .branch_last      (branch_last),
        .node_cost        (node_cost),
        .jump_cost        (jump_cost),
        .jump_delta       (jump_delta),
        .cfg_gap_cost     (cfg_gap_cost),
        .cfg_nr_cost      (cfg_nr_cost),
        .decision_valid   (decision_valid),
        .decision_index   (decision_index),
        .decision_survivor(decision_survivor),
        .decision_last    (decision_last),
        .final_state      (final_state)
    );

    // row and survivor SRAM writes
    logic        row_write_enable;
    logic [9:0]  row_write_address;
    logic [47:0] row_write_data;
    logic        survivor_write_enable;
    logic [9:0]  survivor_write_address;
    logic [7:0]  survivor_write_data;

    irr_survivor_store u_survivor_store (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .profile_odd(hist_buffer),
        .col_valid(col_valid),
        .col_index(col_index),
        .col_rows(col_rows),
        .decision_valid(decision_valid),
        .decision_index(decision_index),
        .decision_survivor(decision_survivor),
        .row_write_enable(row_write_enable),
        .row_write_address(row_write_address),
        .row_write_data(row_write_data),
        .survivor_write_enable(survivor_write_enable),
        .survivor_write_address(survivor_write_address),
        .survivor_write_data(survivor_write_data)
    );

    // traceback
    logic        read_enable;
    logic        survivor_read_enable;
    logic [9:0]  read_address;
    logic [47:0] row_read_data;
    logic [7:0]  survivor_read_data;
    logic        point_push;
    logic [31:0] point;
    logic [4:0]  fifo_count;
    logic        history_write_enable;
    logic        history_write_buffer;
    logic [8:0]  history_write_address;
    logic [3:0]  history_write_mask;
    logic [31:0] history_write_data;

    irr_traceback u_traceback (
        .clk(clk),
        .reset(reset),
        .decision_last(decision_last),
        .decision_survivor(decision_survivor),
        .final_state(final_state),
        .history_clear(history_clear),
        .trace_start(trace_start),
        .trace_captured(trace_captured),
        .trace_capturing(trace_capturing),
        .read_enable(read_enable),
        .survivor_read_enable(survivor_read_enable),
        .read_address(read_address),
        .row_read_data(row_read_data),
        .survivor_read_data(survivor_read_data),
        .point_push(point_push),
        .point(point),
        .fifo_count(fifo_count),
        .history_write_enable(history_write_enable),
        .history_write_buffer(history_write_buffer),
        .history_write_address(history_write_address),
        .history_write_mask(history_write_mask),
        .history_write_data(history_write_data),
        .history_written(history_written)
    );

    // egress
    irr_egress u_egress (
        .clk(clk),
        .reset(reset),
        .test_enable(scan_en),
        .push(point_push),
        .push_point(point),
        .count(fifo_count),
        .point_valid(point_valid),
        .point_ready(point_ready),
        .point_data(point_data),
        .profile_count(profile_count),
        .noreturn_count(noreturn_count)
    );

    // candidate row SRAMs: low byte of candidate k in u_row_sram_{2k}, high byte in u_row_sram_{2k+1}
    irr_sram_1024x8 u_row_sram_0 (
        .clk(clk),
        .write_enable(row_write_enable),
        .write_address(row_write_address),
        .write_data(row_write_data[7:0]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(row_read_data[7:0])
    );

    irr_sram_1024x8 u_row_sram_1 (
        .clk(clk),
        .write_enable(row_write_enable),
        .write_address(row_write_address),
        .write_data(row_write_data[15:8]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(row_read_data[15:8])
    );

    irr_sram_1024x8 u_row_sram_2 (
        .clk(clk),
        .write_enable(row_write_enable),
        .write_address(row_write_address),
        .write_data(row_write_data[23:16]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(row_read_data[23:16])
    );

    irr_sram_1024x8 u_row_sram_3 (
        .clk(clk),
        .write_enable(row_write_enable),
        .write_address(row_write_address),
        .write_data(row_write_data[31:24]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(row_read_data[31:24])
    );

    irr_sram_1024x8 u_row_sram_4 (
        .clk(clk),
        .write_enable(row_write_enable),
        .write_address(row_write_address),
        .write_data(row_write_data[39:32]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(row_read_data[39:32])
    );

    irr_sram_1024x8 u_row_sram_5 (
        .clk(clk),
        .write_enable(row_write_enable),
        .write_address(row_write_address),
        .write_data(row_write_data[47:40]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(row_read_data[47:40])
    );

    // survivor SRAM
    irr_sram_1024x8 u_surv_sram (
        .clk(clk),
        .write_enable(survivor_write_enable),
        .write_address(survivor_write_address),
        .write_data(survivor_write_data),
        .read_enable(survivor_read_enable),
        .read_address(read_address),
        .read_data(survivor_read_data)
    );

    // History SRAMs: the traceback writes one buffer while the history reader reads the other, so port 0 of each
    // goes to whichever of the two addresses it.
    logic [1:0] history_write_hit;
    logic [1:0] history_read_hit;

    assign history_write_hit = {history_write_enable & history_write_buffer, history_write_enable & !history_write_buffer};
    assign history_read_hit = {hist_read_enable & hist_read_buffer, hist_read_enable & !hist_read_buffer};

    irr_sram_512x32 u_hist_sram_0 (
        .clk(clk),
        .enable(history_write_hit[0] | history_read_hit[0]),
        .write_enable(history_write_hit[0]),
        .write_mask(history_write_mask),
        .address(history_write_hit[0] ? history_write_address : hist_read_address),
        .write_data(history_write_data),
        .read_data(hist_read_data_0)
    );

    irr_sram_512x32 u_hist_sram_1 (
        .clk(clk),
        .enable(history_write_hit[1] | history_read_hit[1]),
        .write_enable(history_write_hit[1]),
        .write_mask(history_write_mask),
        .address(history_write_hit[1] ? history_write_address : hist_read_address),
        .write_data(history_write_data),
        .read_data(hist_read_data_1)
    );

endmodule
