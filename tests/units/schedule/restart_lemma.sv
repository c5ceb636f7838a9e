    // ENGINE MODEL
    // A pass starts on go and ends with one done pulse. Every pass ends before the next go, because a pass
    // takes at most 7,500 cycles and go comes only at offsets 0 and 8,192.
    reg engine_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy <= 1'b0;
        end else if (go) begin
            engine_busy <= 1'b1;
        end else if (engine_done) begin
            engine_busy <= 1'b0;
        end
    end

    reg started = 1'b0;     // the proof starts in reset

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        assume(started || !rst_n);
        assume(!engine_done || engine_busy);
        assume(!go || !engine_busy);
    end

    // LEMMA
    // A counted done of a restart pass finds the frame count at 0, so frames_next is 1 whether or not
    // active_restart is read.
    wire [15:0] active_frames = band_frames[16*active_band +: 16];
    wire [15:0] go_frames = band_frames[16*go_band +: 16];
    wire        active_pending = band_restart_pending[active_band];

    always @(*) begin
        if (rst_n) begin
            assert(active_band < NUM_BANDS);
            assert(go_band < NUM_BANDS);
            for (i = 0; i < NUM_BANDS; i = i + 1) begin
                assert(!band_restart_pending[i] || band_frames[16*i +: 16] == 16'd0);
            end
            assert(!(go && go_restart) || go_frames == 16'd0);
            assert(!(active_restart && engine_busy) || active_frames == 16'd0);
            assert(!(engine_done && active_restart && !active_pending) || active_frames == 16'd0);
        end
    end
