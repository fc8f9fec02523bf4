// AXI4-Lite register file on ctrl_clk. Software writes the configuration into staging registers, and an apply copies
// them all into the applied bank on one edge; the core loads the bank at each profile start. The core reports its
// events as counts per ctrl_clk period, which are added to the counters and raise the interrupt status here.

module irr_registers (
    input  logic         ctrl_clk,
    input  logic         reset,
    input  logic         core_reset,
    input  logic         test_enable,

    // AXI4-Lite slave
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:2]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:2]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic         irq,

    // to the core
    output logic         enable,
    output logic         history_clear_pending,
    output logic [138:0] applied_config,

    // from the core
    input  logic         history_clear_taken,
    input  logic [1:0]   profile_count,
    input  logic [1:0]   framing_count,
    input  logic [1:0]   noreturn_count,
    input  logic [1:0]   stall_count
);

    localparam logic [31:0] ID_VALUE = 32'h49525231;

    // word addresses
    localparam logic [11:2] ID_WORD = 10'h000;
    localparam logic [11:2] CTRL_WORD = 10'h001;
    localparam logic [11:2] STATUS_WORD = 10'h002;
    localparam logic [11:2] INT_STATUS_WORD = 10'h003;
    localparam logic [11:2] BAND_B0_WORD = 10'h004;
    localparam logic [11:2] BAND_B1_WORD = 10'h005;
    localparam logic [11:2] BAND_B2_WORD = 10'h006;
    localparam logic [11:2] BAND_H_WORD = 10'h007;
    localparam logic [11:2] WEIGHTS_WORD = 10'h008;
    localparam logic [11:2] MIRROR_WORD = 10'h009;
    localparam logic [11:2] NORETURN_WORD = 10'h00A;
    localparam logic [11:2] COUNTER_WORD = 10'h010;

    // staging registers BAND_B0 to NORETURN: bits that hold a value, and reset values
    localparam int STAGING_WORDS = 7;
    localparam logic [32*STAGING_WORDS-1:0] STAGING_MASK = {
        32'h00FF7FFF, 32'hFFFF00FF, 32'h0FFFFFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
    };
    localparam logic [32*STAGING_WORDS-1:0] STAGING_DEFAULT = {
        32'h00400400, 32'h00800040, 32'h01111111, 32'h0000FFFF, 32'h00000000, 32'h00000000, 32'h00008000
    };

    // write channel
    logic         aw_transfer;
    logic         w_transfer;
    logic         aw_held;
    logic         w_held;
    logic [11:2]  aw_address_held;
    logic [31:0]  w_data_held;
    logic [3:0]   w_strobe_held;
    logic         write_perform;
    logic [11:2]  write_address;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic         aw_held_next;
    logic         w_held_next;
    logic         bvalid_next;
    logic         w_held_clk;

    assign aw_transfer = s_axi_awvalid & s_axi_awready;
    assign w_transfer = s_axi_wvalid & s_axi_wready;
    assign write_perform = (aw_held | aw_transfer) & (w_held | w_transfer);
    assign write_address = aw_held ? aw_address_held : s_axi_awaddr;
    assign write_data = w_held ? w_data_held : s_axi_wdata;
    assign write_strobe = w_held ? w_strobe_held : s_axi_wstrb;
    assign aw_held_next = (aw_held | aw_transfer) & !write_perform;
    assign w_held_next = (w_held | w_transfer) & !write_perform;
    assign bvalid_next = write_perform | (s_axi_bvalid & !s_axi_bready);

    always_ff @(posedge ctrl_clk) begin
        if (reset) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
        end
    end

    always_ff @(posedge ctrl_clk) begin
        if (aw_transfer) begin
            aw_address_held <= s_axi_awaddr;
        end
    end

    irr_clock_gate u_w_held_gate (
        .clk(ctrl_clk),
        .enable(w_transfer),
        .test_enable(test_enable),
        .gated_clk(w_held_clk)
    );

    always_ff @(posedge w_held_clk) begin
        w_data_held <= s_axi_wdata;
        w_strobe_held <= s_axi_wstrb;
    end

    // read channel
    logic        ar_transfer;
    logic        rvalid_next;
    logic [31:0] read_value;
    logic [31:0] read_data_held;
    logic        read_clk;

    assign ar_transfer = s_axi_arvalid & s_axi_arready;
    assign rvalid_next = ar_transfer | (s_axi_rvalid & !s_axi_rready);

    irr_clock_gate u_read_gate (
        .clk(ctrl_clk),
        .enable(ar_transfer),
        .test_enable(test_enable),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_held <= read_value;
    end

    // RDATA is masked with RVALID, so it is low whenever no read data is owed.
    assign s_axi_rdata = read_data_held & {32{s_axi_rvalid}};

    // Handshake flops. Each takes the control reset on the same edge as the logic that reads it. AWREADY, WREADY and
    // ARREADY are also held low by the core reset, seen here through its own synchronizer; BVALID and RVALID are not,
    // so a response already owed still completes.
    always_ff @(posedge ctrl_clk) begin
        s_axi_awready <= !reset & !core_reset & !aw_held_next & !bvalid_next;
        s_axi_wready <= !reset & !core_reset & !w_held_next & !bvalid_next;
        s_axi_arready <= !reset & !core_reset & !rvalid_next;
        s_axi_bvalid <= !reset & bvalid_next;
        s_axi_rvalid <= !reset & rvalid_next;
    end

    // control
    logic       ctrl_write;
    logic       profile_irq_enable;
    logic       framing_irq_enable;
    logic       apply;
    logic       clear_request;

    assign ctrl_write = write_perform & (write_address == CTRL_WORD);
    assign apply = ctrl_write & write_strobe[0] & write_data[1];
    assign clear_request = ctrl_write & write_strobe[0] & write_data[2];

    always_ff @(posedge ctrl_clk) begin
        if (reset) begin
            enable <= 1'b0;
            profile_irq_enable <= 1'b0;
            framing_irq_enable <= 1'b0;
            history_clear_pending <= 1'b0;
        end else begin
            if (ctrl_write & write_strobe[0]) begin
                enable <= write_data[0];
            end
            if (ctrl_write & write_strobe[1]) begin
                profile_irq_enable <= write_data[8];
                framing_irq_enable <= write_data[9];
            end
            history_clear_pending <= clear_request | (history_clear_pending & !history_clear_taken);
        end
    end

    // interrupt status and irq
    logic [1:0] int_status;
    logic [1:0] int_event;
    logic [1:0] int_clear;

    assign int_event = {framing_count != 2'd0, profile_count != 2'd0};
    assign int_clear = (write_perform & (write_address == INT_STATUS_WORD) & write_strobe[0]) ? write_data[1:0] : 2'd0;

    always_ff @(posedge ctrl_clk) begin
        if (reset) begin
            int_status <= 2'd0;
        end else begin
            int_status <= int_event | (int_status & ~int_clear);
        end
    end

    always_ff @(posedge ctrl_clk) begin
        irq <= !reset & |(int_status & {framing_irq_enable, profile_irq_enable});
    end

    // staging registers, one clock gate per byte lane that holds a value
    wire [32*STAGING_WORDS-1:0] staging;
    logic [31:0]                staging_word [STAGING_WORDS];
    logic [138:0]               staging_config;

    for (genvar word = 0; word < STAGING_WORDS; word++) begin : g_staging
        assign staging_word[word] = staging[32 * word +: 32];

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            localparam int LOW = 32 * word + 8 * lane;

            if (STAGING_MASK[LOW +: 8] == 8'd0) begin : g_empty
                assign staging[LOW +: 8] = 8'd0;
            end else begin : g_used
                logic lane_write;
                logic lane_clk;

                assign lane_write = write_perform & (write_address == BAND_B0_WORD + 10'(word)) & write_strobe[lane];

                irr_clock_gate u_gate (
                    .clk(ctrl_clk),
                    .enable(reset | lane_write),
                    .test_enable(test_enable),
                    .gated_clk(lane_clk)
                );

                for (genvar i = 0; i < 8; i++) begin : g_bit
                    if (STAGING_MASK[LOW + i]) begin : g_flop
                        logic value;

                        always_ff @(posedge lane_clk) begin
                            if (reset) begin
                                value <= STAGING_DEFAULT[LOW + i];
                            end else begin
                                value <= write_data[8 * lane + i];
                            end
                        end

                        assign staging[LOW + i] = value;
                    end else begin : g_zero
                        assign staging[LOW + i] = 1'b0;
                    end
                end
            end
        end
    end

    // Configuration set, as the core's shadow copy holds it: B0 [15:0], B1 [31:16], B2 [47:32], H [63:48],
    // weights [91:64], mirror gain [99:92], mirror tolerance [115:100], no-return cost [130:116], gap cost [138:131].
    assign staging_config = {staging[215:208], staging[206:192], staging[191:176], staging[167:160], staging[155:128],
                             staging[111:96], staging[79:64], staging[47:32], staging[15:0]};

    // applied bank, in slices with one clock gate each
    localparam int SLICES = 5;
    localparam int SLICE_WIDTH = 28;
    localparam logic [138:0] CONFIG_DEFAULT = {
        STAGING_DEFAULT[215:208], STAGING_DEFAULT[206:192], STAGING_DEFAULT[191:176], STAGING_DEFAULT[167:160],
        STAGING_DEFAULT[155:128], STAGING_DEFAULT[111:96], STAGING_DEFAULT[79:64], STAGING_DEFAULT[47:32],
        STAGING_DEFAULT[15:0]
    };

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
        localparam int LOW = SLICE_WIDTH * slice;
        localparam int WIDTH = (slice == SLICES - 1) ? 139 - LOW : SLICE_WIDTH;

        logic             slice_clk;
        logic [WIDTH-1:0] value;

        irr_clock_gate u_gate (
            .clk(ctrl_clk),
            .enable(reset | apply),
            .test_enable(test_enable),
            .gated_clk(slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            if (reset) begin
                value <= CONFIG_DEFAULT[LOW +: WIDTH];
            end else begin
                value <= staging_config[LOW +: WIDTH];
            end
        end

        assign applied_config[LOW +: WIDTH] = value;
    end

    // counters: profiles, framing errors, no-return points, stall cycles
    //
    // Each core event stays in a two-flop shift for two clk edges, and each count below is the sum of both flops.
    // ctrl_clk rises on every other clk edge, so every clk cycle falls in exactly one ctrl_clk period and each event
    // is added once.
    localparam int COUNTERS = 4;

    logic [1:0] increment [COUNTERS];

    assign increment[0] = profile_count;
    assign increment[1] = framing_count;
    assign increment[2] = noreturn_count;
    assign increment[3] = stall_count;

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic        counter_write;
        logic [31:0] written;
        logic [31:0] base;
        logic        counter_clk;
        logic [31:0] value;

        assign counter_write = write_perform & (write_address == COUNTER_WORD + 10'(i));

        for (genvar b = 0; b < 4; b++) begin : g_byte
            assign written[8 * b +: 8] = write_strobe[b] ? write_data[8 * b +: 8] : value[8 * b +: 8];
        end

        assign base = counter_write ? written : value;

        irr_clock_gate u_gate (
            .clk(ctrl_clk),
            .enable(reset | counter_write | (increment[i] != 2'd0)),
            .test_enable(test_enable),
            .gated_clk(counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (reset) begin
                value <= 32'd0;
            end else begin
                value <= base + {30'd0, increment[i]};
            end
        end
    end

    // read mux
    always_comb begin
        case (s_axi_araddr)
            ID_WORD: read_value = ID_VALUE;
            CTRL_WORD: read_value = {22'd0, framing_irq_enable, profile_irq_enable, 7'd0, enable};
            STATUS_WORD: read_value = {30'd0, history_clear_pending, 1'b0};
            INT_STATUS_WORD: read_value = {30'd0, int_status};
            BAND_B0_WORD: read_value = staging_word[0];
            BAND_B1_WORD: read_value = staging_word[1];
            BAND_B2_WORD: read_value = staging_word[2];
            BAND_H_WORD: read_value = staging_word[3];
            WEIGHTS_WORD: read_value = staging_word[4];
            MIRROR_WORD: read_value = staging_word[5];
            NORETURN_WORD: read_value = staging_word[6];
            COUNTER_WORD: read_value = g_counter[0].value;
            COUNTER_WORD + 10'd1: read_value = g_counter[1].value;
            COUNTER_WORD + 10'd2: read_value = g_counter[2].value;
            COUNTER_WORD + 10'd3: read_value = g_counter[3].value;
            default: read_value = 32'd0;
        endcase
    end

endmodule
