// Host register file, address decode and status on adc_clk.
module host_regs #(
    parameter NUM_BANDS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,          // host side of the pad reset
    input  wire                     core_rst_n,
    input  wire                     scan_en,
    // command from the crossing, fields held until done
    input  wire                     cmd_valid,
    input  wire                     cmd_we,
    input  wire                     cmd_first,
    input  wire [14:0]              cmd_addr,
    input  wire [31:0]              cmd_wdata,
    output wire                     done,
    output wire [31:0]              done_data,
    input  wire                     core_reset_req,
    input  wire                     late_event,
    // memory access
    output wire                     mem_start,
    output wire                     core_down,
    input  wire                     mem_done,
    input  wire                     mem_refused,
    input  wire [31:0]              mem_rdata,
    output reg                      irq,
    // front end
    output reg  [31:0]              nco_freq_a,
    output reg  [31:0]              nco_freq_b,
    output reg  [31:0]              loop_ctrl,
    input  wire [31:0]              freq_a,
    input  wire [31:0]              freq_b,
    input  wire                     front_sat,
    input  wire                     front_sat_a,
    input  wire                     front_sat_b,
    // bands
    output wire [NUM_BANDS-1:0]     band_hold,
    output wire [NUM_BANDS-1:0]     band_start,
    output wire [NUM_BANDS-1:0]     band_restart,
    output wire [16*NUM_BANDS-1:0]  band_target,
    output wire [32*NUM_BANDS-1:0]  band_scale,
    input  wire [16*NUM_BANDS-1:0]  band_frames,
    input  wire [NUM_BANDS-1:0]     band_start_pending,
    input  wire [NUM_BANDS-1:0]     band_restart_pending,
    input  wire [NUM_BANDS-1:0]     ev_transform_done,
    input  wire [NUM_BANDS-1:0]     ev_average_done,
    input  wire [NUM_BANDS-1:0]     ev_start_refused,
    input  wire [NUM_BANDS-1:0]     ev_saturated
);

    localparam [7:0]  ID_INDEX = 8'h00;
    localparam [7:0]  CONTROL_INDEX = 8'h01;
    localparam [7:0]  STATUS_INDEX = 8'h02;
    localparam [7:0]  IRQ_STATUS_INDEX = 8'h03;
    localparam [7:0]  IRQ_ENABLE_INDEX = 8'h04;
    localparam [7:0]  REVISION_INDEX = 8'h06;
    localparam [7:0]  SAT_CHANNEL_INDEX = 8'h07;
    localparam [7:0]  NCO_FREQ_A_INDEX = 8'h08;
    localparam [7:0]  NCO_FREQ_B_INDEX = 8'h09;
    localparam [7:0]  LOOP_CTRL_INDEX = 8'h0A;
    localparam [7:0]  FREQ_A_INDEX = 8'h0C;
    localparam [7:0]  FREQ_B_INDEX = 8'h0D;
    localparam [5:0]  BAND_GROUP = 6'h04;            // band b at 0x10 + 4b
    localparam [31:0] ID_VALUE = 32'h4C57_0100 + NUM_BANDS;
    localparam [31:0] SCALE_RESET = 32'h0011_2AA0;  // window halved, stages by 4, sums shifted by 17
    localparam        LOW_PAD = 8 - NUM_BANDS;
    localparam        TOP_PAD = 7 - NUM_BANDS;
    localparam [3:0]  METAL_REVISION = 4'd1;        // raised by each metal-only change

    // CORE STATE
    // The core counts as down from the synchronized request until the cycle
    // after core_rst_n is seen high again. core_rst_n is sampled as data here;
    // in functional mode it comes from a register on clk.
    reg core_up;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= core_rst_n;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

    assign core_down = core_reset_req || !core_up;

    // ADDRESS DECODE
    wire       register_space = (cmd_addr[14:8] == 7'd0);
    wire [7:0] index = cmd_addr[7:0];

    wire select_id = register_space && (index == ID_INDEX);
    wire select_control = register_space && (index == CONTROL_INDEX);
    wire select_status = register_space && (index == STATUS_INDEX);
    wire select_irq_status = register_space && (index == IRQ_STATUS_INDEX);
    wire select_irq_enable = register_space && (index == IRQ_ENABLE_INDEX);
    wire select_revision = register_space && (index == REVISION_INDEX);
    wire select_sat_channel = register_space && (index == SAT_CHANNEL_INDEX);
    wire select_nco_a = register_space && (index == NCO_FREQ_A_INDEX);
    wire select_nco_b = register_space && (index == NCO_FREQ_B_INDEX);
    wire select_loop = register_space && (index == LOOP_CTRL_INDEX);
    wire select_freq_a = register_space && (index == FREQ_A_INDEX);
    wire select_freq_b = register_space && (index == FREQ_B_INDEX);

    wire [NUM_BANDS-1:0] band_select;

    genvar band;
    generate
        for (band = 0; band < NUM_BANDS; band = band + 1) begin : g_band_select
            assign band_select[band] = register_space && (index[7:2] == BAND_GROUP + band);
        end
    endgenerate

    wire any_band = |band_select;
    wire band_status_select = any_band && (index[1:0] == 2'd3);

    wire host_register = select_id || select_control || select_status || select_revision;
    wire core_register = select_irq_status || select_irq_enable || select_sat_channel || select_nco_a || select_nco_b
                         || select_loop || select_freq_a || select_freq_b || any_band;
    wire read_only = select_id || select_revision || select_freq_a || select_freq_b || band_status_select;

    // Bands 0 to 3 lie at addr[11:10] of regions 1 and 2, band 4 at regions 5
    // and 6 (addr[14] set). Below five bands, regions 5 and 6 stay unmapped.
    wire [2:0]  region = cmd_addr[14:12];
    wire [31:0] memory_band;
    wire        band_exists = (memory_band < NUM_BANDS);
    wire        frame_memory;
    wire        accum_memory;

    generate
        if (NUM_BANDS > 4) begin : g_upper_band
            assign memory_band = {29'd0, cmd_addr[14], cmd_addr[11:10]};
            assign frame_memory = (region[1:0] == 2'd1) && band_exists;
            assign accum_memory = (region[1:0] == 2'd2) && band_exists;
        end else begin : g_lower_bands
            assign memory_band = {30'd0, cmd_addr[11:10]};
            assign frame_memory = (region == 3'd1) && band_exists;
            assign accum_memory = (region == 3'd2) && band_exists;
        end
    endgenerate
    wire        window_memory = (cmd_addr[14:9] == 6'b011000);
    wire        memory = frame_memory || accum_memory || window_memory;

    // OUTCOME
    // Only writes and the first word of a read frame set status flags. Later
    // words of a read frame are fetched ahead and may never be shifted out.
    wire mapped = host_register || core_register || memory;
    wire counted = cmd_we || cmd_first;
    wire bad_address = !mapped || (cmd_we && read_only);
    wire refuse_reset = !bad_address && (core_register || memory) && core_down;
    wire half0_write = accum_memory && cmd_we && !cmd_addr[0] && !core_down;

    assign mem_start = cmd_valid && memory && !core_down && !half0_write;

    wire register_access = cmd_valid && !bad_address && (host_register || (core_register && !core_down));
    wire register_write = register_access && cmd_we;
    wire register_read = register_access && !cmd_we;

    // WRITE AND RESPONSE CLOCKS
    // Registers that only a host write or a command loads run on gated clocks.
    // Each clock also runs while its reset is asserted, so that a reset held
    // from power-up loads the reset values in simulation as it does in silicon.
    wire write_clock;
    wire response_clock;

    clock_gate u_write_gate (
        .clk(clk),
        .enable(register_write || !core_rst_n),
        .test_enable(scan_en),
        .gclk(write_clock)
    );

    clock_gate u_response_gate (
        .clk(clk),
        .enable(cmd_valid || !rst_n),
        .test_enable(scan_en),
        .gclk(response_clock)
    );

    // STATUS FLAGS
    reg refused_flag;
    reg bad_address_flag;
    reg accum_flag;
    reg late_flag;

    wire       status_write = register_write && select_status;
    wire [3:0] status_clear = status_write ? cmd_wdata[4:1] : 4'd0;
    wire       set_refused = (cmd_valid && counted && refuse_reset) || (mem_refused && counted);
    wire       set_bad_address = cmd_valid && counted && bad_address;
    wire       set_accum = cmd_valid && half0_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_flag <= 1'b0;
            bad_address_flag <= 1'b0;
            accum_flag <= 1'b0;
            late_flag <= 1'b0;
        end else begin
            if (set_refused) begin
                refused_flag <= 1'b1;
            end else if (status_clear[0]) begin
                refused_flag <= 1'b0;
            end
            if (set_bad_address) begin
                bad_address_flag <= 1'b1;
            end else if (status_clear[1]) begin
                bad_address_flag <= 1'b0;
            end
            if (set_accum) begin
                accum_flag <= 1'b1;
            end else if (status_clear[2]) begin
                accum_flag <= 1'b0;
            end
            if (late_event) begin
                late_flag <= 1'b1;
            end else if (status_clear[3]) begin
                late_flag <= 1'b0;
            end
        end
    end

    // FRONT-END REGISTERS
    always @(posedge write_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            nco_freq_a <= 32'd0;
            nco_freq_b <= 32'd0;
            loop_ctrl <= 32'd0;
        end else begin
            if (register_write && select_nco_a) begin
                nco_freq_a <= cmd_wdata;
            end
            if (register_write && select_nco_b) begin
                nco_freq_b <= cmd_wdata;
            end
            if (register_write && select_loop) begin
                loop_ctrl <= cmd_wdata;
            end
        end
    end

    // BAND REGISTERS
    generate
        for (band = 0; band < NUM_BANDS; band = band + 1) begin : g_band
            reg        hold;
            reg        start;
            reg        restart;
            reg [15:0] target;
            reg [31:0] scale;

            wire control_write = register_write && band_select[band] && (index[1:0] == 2'd0);
            wire target_write = register_write && band_select[band] && (index[1:0] == 2'd1);
            wire scale_write = register_write && band_select[band] && (index[1:0] == 2'd2);

            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    start <= 1'b0;
                    restart <= 1'b0;
                end else begin
                    start <= control_write && cmd_wdata[1];
                    restart <= control_write && cmd_wdata[2];
                end
            end

            always @(posedge write_clock or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    hold <= 1'b0;
                    target <= 16'd0;
                    scale <= SCALE_RESET;
                end else begin
                    if (control_write) begin
                        hold <= cmd_wdata[0];
                    end
                    if (target_write) begin
                        target <= cmd_wdata[15:0];
                    end
                    if (scale_write) begin
                        scale <= cmd_wdata;
                    end
                end
            end

            assign band_hold[band] = hold;
            assign band_start[band] = start;
            assign band_restart[band] = restart;
            assign band_target[16*band +: 16] = target;
            assign band_scale[32*band +: 32] = scale;
        end
    endgenerate

    // INTERRUPTS
    // An event in the same cycle as a write that clears its bit leaves the bit set.
    reg [NUM_BANDS-1:0] done_status;
    reg [NUM_BANDS-1:0] average_status;
    reg [NUM_BANDS-1:0] refused_status;
    reg [NUM_BANDS-1:0] saturated_status;
    reg                 front_status;
    reg [NUM_BANDS-1:0] done_enable;
    reg [NUM_BANDS-1:0] average_enable;
    reg [NUM_BANDS-1:0] refused_enable;
    reg [NUM_BANDS-1:0] saturated_enable;
    reg                 front_enable;

    wire irq_status_write = register_write && select_irq_status;
    wire irq_enable_write = register_write && select_irq_enable;

    wire [NUM_BANDS-1:0] done_clear = irq_status_write ? cmd_wdata[NUM_BANDS-1:0] : {NUM_BANDS{1'b0}};
    wire [NUM_BANDS-1:0] average_clear = irq_status_write ? cmd_wdata[8 +: NUM_BANDS] : {NUM_BANDS{1'b0}};
    wire [NUM_BANDS-1:0] refused_clear = irq_status_write ? cmd_wdata[16 +: NUM_BANDS] : {NUM_BANDS{1'b0}};
    wire [NUM_BANDS-1:0] saturated_clear = irq_status_write ? cmd_wdata[24 +: NUM_BANDS] : {NUM_BANDS{1'b0}};
    wire                 front_clear = irq_status_write && cmd_wdata[31];

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            done_status <= {NUM_BANDS{1'b0}};
            average_status <= {NUM_BANDS{1'b0}};
            refused_status <= {NUM_BANDS{1'b0}};
            saturated_status <= {NUM_BANDS{1'b0}};
            front_status <= 1'b0;
        end else begin
            done_status <= (done_status & ~done_clear) | ev_transform_done;
            average_status <= (average_status & ~average_clear) | ev_average_done;
            refused_status <= (refused_status & ~refused_clear) | ev_start_refused;
            saturated_status <= (saturated_status & ~saturated_clear) | ev_saturated;
            front_status <= (front_status && !front_clear) || front_sat;
        end
    end

    // SATURATION BY CHANNEL
    // Set by the same events as FRONT_SAT, on the same edge. A set wins over a
    // clear in the same cycle.
    reg        sat_a_flag;
    reg        sat_b_flag;

    wire [1:0] sat_channel_clear = (register_write && select_sat_channel) ? cmd_wdata[1:0] : 2'd0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sat_a_flag <= 1'b0;
            sat_b_flag <= 1'b0;
        end else begin
            sat_a_flag <= (sat_a_flag && !sat_channel_clear[0]) || front_sat_a;
            sat_b_flag <= (sat_b_flag && !sat_channel_clear[1]) || front_sat_b;
        end
    end

    always @(posedge write_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            done_enable <= {NUM_BANDS{1'b0}};
            average_enable <= {NUM_BANDS{1'b0}};
            refused_enable <= {NUM_BANDS{1'b0}};
            saturated_enable <= {NUM_BANDS{1'b0}};
            front_enable <= 1'b0;
        end else if (irq_enable_write) begin
            done_enable <= cmd_wdata[NUM_BANDS-1:0];
            average_enable <= cmd_wdata[8 +: NUM_BANDS];
            refused_enable <= cmd_wdata[16 +: NUM_BANDS];
            saturated_enable <= cmd_wdata[24 +: NUM_BANDS];
            front_enable <= cmd_wdata[31];
        end
    end

    wire irq_next = (|(done_status & done_enable)) || (|(average_status & average_enable))
                    || (|(refused_status & refused_enable)) || (|(saturated_status & saturated_enable))
                    || (front_status && front_enable);

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_next;
        end
    end

    wire [31:0] irq_status_value = {front_status, {TOP_PAD{1'b0}}, saturated_status,
                                    {LOW_PAD{1'b0}}, refused_status,
                                    {LOW_PAD{1'b0}}, average_status,
                                    {LOW_PAD{1'b0}}, done_status};
    wire [31:0] irq_enable_value = {front_enable, {TOP_PAD{1'b0}}, saturated_enable,
                                    {LOW_PAD{1'b0}}, refused_enable,
                                    {LOW_PAD{1'b0}}, average_enable,
                                    {LOW_PAD{1'b0}}, done_enable};

    // REVISION
    wire [3:0] revision;

    revision_field #(
        .VALUE(METAL_REVISION)
    ) u_revision (
        .value(revision)
    );

    // READ MULTIPLEXER
    reg [31:0] register_value;
    integer    read_band;

    always @(*) begin
        case (index)
            ID_INDEX:         register_value = ID_VALUE;
            CONTROL_INDEX:    register_value = {31'd0, core_reset_req};
            STATUS_INDEX:     register_value = {27'd0, late_flag, accum_flag, bad_address_flag, refused_flag, core_down};
            IRQ_STATUS_INDEX: register_value = irq_status_value;
            IRQ_ENABLE_INDEX: register_value = irq_enable_value;
            REVISION_INDEX:   register_value = {28'd0, revision};
            SAT_CHANNEL_INDEX: register_value = {30'd0, sat_b_flag, sat_a_flag};
            NCO_FREQ_A_INDEX: register_value = nco_freq_a;
            NCO_FREQ_B_INDEX: register_value = nco_freq_b;
            LOOP_CTRL_INDEX:  register_value = loop_ctrl;
            FREQ_A_INDEX:     register_value = freq_a;
            FREQ_B_INDEX:     register_value = freq_b;
            default:          register_value = 32'd0;
        endcase
        for (read_band = 0; read_band < NUM_BANDS; read_band = read_band + 1) begin
            if (band_select[read_band]) begin
                case (index[1:0])
                    2'd0:    register_value = {31'd0, band_hold[read_band]};
                    2'd1:    register_value = {16'd0, band_target[16*read_band +: 16]};
                    2'd2:    register_value = band_scale[32*read_band +: 32];
                    default: register_value = {14'd0, band_restart_pending[read_band], band_start_pending[read_band],
                                               band_frames[16*read_band +: 16]};
                endcase
            end
        end
    end

    // RESPONSE
    // Register accesses and refusals answer on the next edge, memory accesses
    // when the transform acknowledges.
    reg        response_valid;
    reg [31:0] response_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= cmd_valid && !mem_start;
        end
    end

    always @(posedge response_clock or negedge rst_n) begin
        if (!rst_n) begin
            response_data <= 32'd0;
        end else begin
            if (register_read) begin
                response_data <= register_value;
            end else if (cmd_valid) begin
                response_data <= 32'd0;
            end
        end
    end

    assign done = response_valid || mem_done;
    assign done_data = response_valid ? response_data : mem_rdata;

endmodule
