module engine_pass (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire         host_reset_req,
    input  wire [3:0]   band_pair_valid,
    input  wire [63:0]  band_pair_a,
    input  wire [63:0]  band_pair_b,
    input  wire [3:0]   band_hold,
    input  wire [3:0]   band_start,
    input  wire [3:0]   band_restart,
    input  wire [63:0]  band_target,
    input  wire [127:0] band_scale,
    input  wire         hm_req,
    input  wire         hm_we,
    input  wire [14:0]  hm_addr,
    input  wire [31:0]  hm_wdata
);

    localparam IDLE = 3'd0;
    localparam WINDOW = 3'd1;
    localparam WINDOW_DRAIN = 3'd2;
    localparam STAGES = 3'd3;
    localparam STAGE_DRAIN = 3'd4;
    localparam AVERAGE = 3'd5;
    localparam AVERAGE_DRAIN = 3'd6;

    // CORE RESET AND ENGINE
    wire core_rst_n;
    wire mem_quiesce;

    core_reset u_reset (
        .clk(clk),
        .rst_n_pad(rst_n),
        .scan_mode(scan_mode),
        .host_reset_req(host_reset_req),
        .core_rst_n(core_rst_n),
        .mem_quiesce(mem_quiesce)
    );

    transform #(
        .NUM_BANDS(4)
    ) u_transform (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .mem_quiesce(mem_quiesce),
        .band_pair_valid(band_pair_valid),
        .band_pair_a(band_pair_a),
        .band_pair_b(band_pair_b),
        .band_hold(band_hold),
        .band_start(band_start),
        .band_restart(band_restart),
        .band_target(band_target),
        .band_scale(band_scale),
        .band_frames(),
        .band_start_pending(),
        .band_restart_pending(),
        .ev_transform_done(),
        .ev_average_done(),
        .ev_start_refused(),
        .ev_saturated(),
        .hm_req(hm_req),
        .hm_we(hm_we),
        .hm_addr(hm_addr),
        .hm_wdata(hm_wdata),
        .hm_ack(),
        .hm_rdata()
    );

    // ENGINE SIGNALS
    wire        go = u_transform.go;
    wire        engine_done = u_transform.engine_done;
    wire [2:0]  state = u_transform.u_sequencer.state;
    wire [9:0]  count = u_transform.u_sequencer.count;
    wire [2:0]  stage = u_transform.u_sequencer.stage;
    wire [7:0]  butterfly = u_transform.u_sequencer.butterfly_index;
    wire [1:0]  beat = u_transform.u_sequencer.beat;
    wire [3:0]  drain = u_transform.u_sequencer.drain;
    wire [2:0]  band = u_transform.u_sequencer.band;
    wire [15:0] since_slot = {3'd0, u_transform.u_schedule.offset[12:0]};   // cycles since offset 0 or 8,192
    wire        host_phase = &since_slot[3:0];
    wire        pending_here = |(u_transform.write_pending & (4'd1 << band));
    wire        pair_here = |(band_pair_valid & (4'd1 << band));
    wire        quiesce_held = u_reset.quiesce;
    wire [1:0]  quiesce_count = u_reset.quiesce_count;

    // ENVIRONMENT
    // Pairs of one band never come in two cycles in a row, as pair_spacing proves for the front end.
    reg       started = 1'b0;
    reg [3:0] pair_before;

    always @(posedge clk) begin
        started <= 1'b1;
        pair_before <= band_pair_valid;
    end

    wire pair_before_here = |(pair_before & (4'd1 << band));

    always @(*) begin
        assume(started || !rst_n);
        assume(!(band_pair_valid & pair_before));
`ifndef SCAN_MODE_FREE
        assume(!scan_mode);
`endif
    end

    // ENGINE MODEL OF THE SCHEDULE PROOF
    reg engine_busy;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            engine_busy <= 1'b0;
        end else if (go) begin
            engine_busy <= 1'b1;
        end else if (engine_done) begin
            engine_busy <= 1'b0;
        end
    end

    // ASSUMPTIONS OF THE SCHEDULE PROOF
    always @(*) begin
        assert(!engine_done || engine_busy);
        assert(!go || !engine_busy);
    end

    // PASS ACCOUNTING
    // A go comes only at since_slot 1, so every pass enters its window at since_slot 2. The counts below
    // tie each state of the pass to since_slot, which bounds the cycle of its done.
    reg [15:0] pending_stalls;   // window cycles lost to a pair waiting for its write
    reg [15:0] pairs;            // pairs of the band that arrive in the window
    reg [15:0] quiesce_cycles;   // window cycles with the memories quiesced
    reg [15:0] window_end;
    reg [15:0] average_start;
    reg [15:0] average_end;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_stalls <= 16'd0;
            pairs <= 16'd0;
            quiesce_cycles <= 16'd0;
            window_end <= 16'd0;
            average_start <= 16'd0;
            average_end <= 16'd0;
        end else begin
            if (state == IDLE) begin
                pending_stalls <= 16'd0;
                pairs <= 16'd0;
                quiesce_cycles <= 16'd0;
            end
            if (state == WINDOW) begin
                if (pending_here && !host_phase) begin
                    pending_stalls <= pending_stalls + 16'd1;
                end
                if (pair_here) begin
                    pairs <= pairs + 16'd1;
                end
                if (mem_quiesce) begin
                    quiesce_cycles <= quiesce_cycles + 16'd1;
                end
                window_end <= since_slot + 16'd1;
            end
            if (state == STAGE_DRAIN) begin
                average_start <= since_slot + 16'd1;
            end
            if (state == AVERAGE) begin
                average_end <= since_slot + 16'd1;
            end
        end
    end

    // averaging issues (phases 2, 4 to 14) before a cycle
    function [15:0] average_issues;
        input [15:0] cycle;
        begin
            average_issues = 16'd7 * (cycle >> 4) + ((cycle[3:0] == 4'd0) ? 16'd0 : ({12'd0, cycle[3:0]} - 16'd1) >> 1);
        end
    endfunction

    // INVARIANTS
    // In functional mode a host core reset quiesces the memories for four cycles and then resets the engine.
    always @(*) begin
        if (core_rst_n) begin
            assert(!go || since_slot == 16'd1);
            assert(engine_busy == ((state != IDLE) || engine_done));
            assert(!engine_done || state == IDLE);
`ifndef SCAN_MODE_FREE
            assert(!quiesce_held || quiesce_cycles <= {14'd0, quiesce_count});
            assert(quiesce_held || quiesce_cycles == 16'd0);
`endif
            case (state)
                IDLE: begin
                    assert(!engine_done || (average_end >= 16'd4881 && average_end <= 16'd7401));
                    assert(!engine_done || since_slot == average_end + 16'd15);
                end
                WINDOW: begin
                    assert(since_slot >= 16'd2 && since_slot <= 16'd2360);
                    assert(since_slot == 16'd2 + {6'd0, count} + (since_slot >> 4) + pending_stalls);
                    assert(2 * pairs <= since_slot - 16'd2 + {15'd0, pair_before_here});
                    assert(pending_stalls + {15'd0, pending_here} <= pairs + 16'd1 + quiesce_cycles);
                end
                WINDOW_DRAIN: begin
                    assert(drain <= 4'd5);
                    assert(window_end >= 16'd1026 && window_end <= 16'd2361);
                    assert(since_slot == window_end + 16'd5 - {12'd0, drain});
                end
                STAGES: begin
                    assert(stage <= 3'd4 && beat <= 2'd2);
                    assert(window_end >= 16'd1026 && window_end <= 16'd2361);
                    assert(since_slot == window_end + 16'd6 + 16'd3 * ({13'd0, stage} * 16'd256 + {8'd0, butterfly}) + {14'd0, beat});
                end
                STAGE_DRAIN: begin
                    assert(drain <= 4'd8 && count == 10'd0);
                    assert(window_end >= 16'd1026 && window_end <= 16'd2361);
                    assert(since_slot == window_end + 16'd3846 + 16'd8 - {12'd0, drain});
                end
                AVERAGE: begin
                    assert(average_start >= 16'd4881 && average_start <= 16'd6216);
                    assert(since_slot >= average_start && since_slot <= average_start + 16'd1184);
                    assert({6'd0, count} <= 16'd511);
                    assert({6'd0, count} == average_issues(since_slot) - average_issues(average_start));
                end
                AVERAGE_DRAIN: begin
                    assert(drain <= 4'd14);
                    assert(average_end >= 16'd4881 && average_end <= 16'd7401);
                    assert(since_slot == average_end + 16'd14 - {12'd0, drain});
                end
                default: begin
                    assert(1'b0);
                end
            endcase
        end
    end

endmodule
