// Unit testbench of the host interface and the core reset.
`timescale 1ns/1ps

module host_tb;

    localparam NUM_BANDS = 4;

    // The run script gives the metal revision of the sources under test.
    localparam [31:0] REVISION = `HOST_REVISION;
    localparam [14:0] REVISION_ADDRESS = 15'h0006;
    localparam [14:0] SAT_CHANNEL_ADDRESS = 15'h0007;
`ifdef HOST_SAT_CHANNEL
    localparam SAT_CHANNEL_PRESENT = 1;
`else
    localparam SAT_CHANNEL_PRESENT = 0;
`endif

    // CLOCKS AND PINS
    reg  clk = 1'b0;
    reg  sck = 1'b0;
    reg  rst_n = 1'b1;
    reg  scan_mode = 1'b0;
    reg  scan_en = 1'b0;
    reg  spi_cs_n = 1'b0;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire irq;
    wire host_core_reset_req;
    wire core_rst_n;
    wire mem_quiesce;

    real half_period = 20.0;     // 25 MHz SCK

    always #5 clk = ~clk;

    // CORE SIDE STAND-INS
    wire [31:0]              nco_freq_a;
    wire [31:0]              nco_freq_b;
    wire [31:0]              loop_ctrl;
    reg  [31:0]              freq_a = 32'h1234_5678;
    reg  [31:0]              freq_b = 32'h9ABC_DEF0;
    reg                      front_sat = 1'b0;
    reg                      front_sat_a = 1'b0;
    reg                      front_sat_b = 1'b0;
    wire [NUM_BANDS-1:0]     band_hold;
    wire [NUM_BANDS-1:0]     band_start;
    wire [NUM_BANDS-1:0]     band_restart;
    wire [16*NUM_BANDS-1:0]  band_target;
    wire [32*NUM_BANDS-1:0]  band_scale;
    reg  [16*NUM_BANDS-1:0]  band_frames = 64'h0004_0003_0002_0001;
    reg  [NUM_BANDS-1:0]     band_start_pending = 4'b0100;
    reg  [NUM_BANDS-1:0]     band_restart_pending = 4'b0010;
    reg  [NUM_BANDS-1:0]     ev_transform_done = 4'd0;
    reg  [NUM_BANDS-1:0]     ev_average_done = 4'd0;
    reg  [NUM_BANDS-1:0]     ev_start_refused = 4'd0;
    reg  [NUM_BANDS-1:0]     ev_saturated = 4'd0;
    wire                     hm_req;
    wire                     hm_we;
    wire [14:0]              hm_addr;
    wire [31:0]              hm_wdata;
    reg                      hm_ack = 1'b0;
    reg  [31:0]              hm_rdata = 32'd0;

    core_reset u_reset (
        .clk(clk),
        .rst_n_pad(rst_n),
        .scan_mode(scan_mode),
        .host_reset_req(host_core_reset_req),
        .core_rst_n(core_rst_n),
        .mem_quiesce(mem_quiesce)
    );

    host #(
        .NUM_BANDS(NUM_BANDS)
    ) dut (
        .clk(clk),
        .sck(sck),
        .rst_n_pad(rst_n),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .core_rst_n(core_rst_n),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq(irq),
        .host_core_reset_req(host_core_reset_req),
        .nco_freq_a(nco_freq_a),
        .nco_freq_b(nco_freq_b),
        .loop_ctrl(loop_ctrl),
        .freq_a(freq_a),
        .freq_b(freq_b),
        .front_sat(front_sat),
`ifdef HOST_SAT_CHANNEL
        .front_sat_a(front_sat_a),
        .front_sat_b(front_sat_b),
`endif
        .band_hold(band_hold),
        .band_start(band_start),
        .band_restart(band_restart),
        .band_target(band_target),
        .band_scale(band_scale),
        .band_frames(band_frames),
        .band_start_pending(band_start_pending),
        .band_restart_pending(band_restart_pending),
        .ev_transform_done(ev_transform_done),
        .ev_average_done(ev_average_done),
        .ev_start_refused(ev_start_refused),
        .ev_saturated(ev_saturated),
        .hm_req(hm_req),
        .hm_we(hm_we),
        .hm_addr(hm_addr),
        .hm_wdata(hm_wdata),
        .hm_ack(hm_ack),
        .hm_rdata(hm_rdata)
    );

    integer errors = 0;
    reg     started = 1'b0;      // outputs are judged only once the pad reset has acted

    task check(input condition, input [8*64-1:0] what);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL at %0t ns: %0s", $time, what);
            end
        end
    endtask

    // MEMORY PORT MODEL
    // One host phase in 16 cycles, hm_ack three cycles after it plus extra_latency,
    // as the transform section gives.
    reg [31:0] memory [0:32767];
    integer    cycle = 0;
    integer    extra_latency = 0;
    integer    countdown = 0;
    reg        port_busy = 1'b0;
    reg [31:0] port_data = 32'd0;
    integer    memory_writes = 0;
    integer    aborts = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            port_busy <= 1'b0;
            hm_ack <= 1'b0;
        end else begin
            hm_ack <= 1'b0;
            if (!port_busy && hm_req && (cycle % 16 == 5) && !mem_quiesce) begin
                port_busy <= 1'b1;
                countdown <= 2 + extra_latency;
                if (hm_we) begin
                    memory[hm_addr] <= hm_wdata;
                    memory_writes <= memory_writes + 1;
                end else begin
                    port_data <= memory[hm_addr];
                end
            end else if (port_busy) begin
                countdown <= countdown - 1;
                if (countdown == 0) begin
                    hm_ack <= 1'b1;
                    hm_rdata <= port_data;
                    port_busy <= 1'b0;
                end
            end
        end
    end

    // PORT RULES
    reg        last_req = 1'b0;
    reg [14:0] last_addr = 15'd0;
    reg [31:0] last_wdata = 32'd0;
    reg        last_we = 1'b0;

    always @(posedge clk) begin
        if (started && hm_req && !core_rst_n) begin
            check(1'b0, "hm_req while the core is in reset");
        end
        if (started && hm_req && !(hm_addr[14:12] == 3'd1 || hm_addr[14:12] == 3'd2 || hm_addr[14:9] == 6'b011000)) begin
            check(1'b0, "hm_req to a non-memory address");
        end
        if (started && hm_req && last_req && (hm_addr != last_addr || hm_wdata != last_wdata || hm_we != last_we)) begin
            check(1'b0, "hm fields changed while hm_req was high");
        end
        if (started && last_req && !hm_req) begin
            aborts <= aborts + 1;
        end
        last_req <= hm_req && !hm_ack;
        last_addr <= hm_addr;
        last_wdata <= hm_wdata;
        last_we <= hm_we;
    end

    // Start and restart are single-cycle pulses.
    integer start_pulses = 0;
    integer restart_pulses = 0;
    reg [NUM_BANDS-1:0] last_start = 0;

    always @(posedge clk) begin
        if (started && band_start != 0) begin
            start_pulses <= start_pulses + 1;
        end
        if (started && band_restart != 0) begin
            restart_pulses <= restart_pulses + 1;
        end
        if (started && (band_start & last_start) != 0) begin
            check(1'b0, "band_start longer than one cycle");
        end
        last_start <= band_start;
    end

    // READ MARGIN
    // SCK edges between a word's data becoming ready on the spi_sck side and
    // the edge that loads it, smallest over the reads at 25 MHz.
    integer ready_edge = 0;
    integer sck_edges = 0;
    integer least_margin = 1000;
    integer load_count = 0;
    reg     measuring = 1'b0;

    always @(posedge sck) begin
        sck_edges <= sck_edges + 1;
        if (dut.u_spi.fetch_sent && dut.u_spi.idle && ready_edge == 0) begin
            ready_edge <= sck_edges;
        end
        if (dut.u_spi.issue_read) begin
            ready_edge <= 0;
        end
        if (dut.u_spi.load_edge && measuring) begin
            load_count <= load_count + 1;
            if (dut.u_spi.data_ready && sck_edges - ready_edge < least_margin) begin
                least_margin <= sck_edges - ready_edge;
            end
        end
    end

    // SPI MASTER
    reg [31:0] write_words [0:15];
    reg [31:0] read_words [0:15];
    reg [31:0] read_word;

    // Mode 0: MOSI is set while SCK is low, both sides sample on the rising edge.
    task spi_frame(input is_read, input [14:0] address, input integer words, input integer stop_after);
        integer total;
        integer position;
        integer word_index;
        reg [15:0] header;
        reg [31:0] shift;
        begin
            header = {is_read, address};
            total = 16 + (is_read ? 16 : 0) + 32 * words;
            if (stop_after > 0) begin
                total = stop_after;
            end
            spi_cs_n = 1'b0;
            for (position = 0; position < total; position = position + 1) begin
                if (position < 16) begin
                    spi_mosi = header[15 - position];
                end else if (!is_read) begin
                    word_index = (position - 16) / 32;
                    spi_mosi = write_words[word_index][31 - ((position - 16) % 32)];
                end else begin
                    spi_mosi = 1'b0;
                end
                #(half_period);
                sck = 1'b1;
                if (is_read && position >= 32) begin
                    word_index = (position - 32) / 32;
                    shift = read_words[word_index];
                    shift = {shift[30:0], spi_miso};
                    read_words[word_index] = shift;
                end else if (spi_miso !== 1'b0) begin
                    check(1'b0, "MISO not low in header or dummy field");
                end
                #(half_period);
                sck = 1'b0;
            end
            #(half_period);
            spi_cs_n = 1'b1;
            #(2 * half_period);
        end
    endtask

    task write_register(input [14:0] address, input [31:0] value);
        begin
            write_words[0] = value;
            spi_frame(1'b0, address, 1, 0);
        end
    endtask

    task read_register(input [14:0] address, output [31:0] value);
        begin
            spi_frame(1'b1, address, 1, 0);
            value = read_words[0];
        end
    endtask

    task expect_register(input [14:0] address, input [31:0] expected, input [8*64-1:0] what);
        reg [31:0] value;
        begin
            read_register(address, value);
            if (value != expected) begin
                $display("register 0x%04h read 0x%08h, expected 0x%08h", address, value, expected);
            end
            check(value == expected, what);
        end
    endtask

    // Wait long enough for the core side to finish a write that ends a frame.
    task settle;
        begin
            #(1000);
        end
    endtask

    // WRITABLE CORE REGISTERS
    reg [14:0] writable_address [0:15];
    reg [31:0] writable_bits [0:15];
    reg [31:0] written [0:15];

    // Every writable core register keeps its value over writes to the others.
    // Each pass writes all of them and then reads all back. The second pass
    // runs in reverse order with complemented values, so a write enable stuck
    // high on any register leaves it with another register's value in one pass.
    task check_writable_registers;
        integer pass;
        integer step;
        integer entry;
        reg [31:0] value;
        begin
            writable_address[0] = 15'h0004;
            writable_bits[0] = 32'h8F0F_0F0F;
            for (entry = 1; entry < 4; entry = entry + 1) begin
                writable_address[entry] = 15'h0007 + entry;
                writable_bits[entry] = 32'hFFFF_FFFF;
            end
            for (entry = 0; entry < NUM_BANDS; entry = entry + 1) begin
                writable_address[4 + 3 * entry] = 15'h0010 + 4 * entry;
                writable_bits[4 + 3 * entry] = 32'h0000_0001;
                writable_address[5 + 3 * entry] = 15'h0011 + 4 * entry;
                writable_bits[5 + 3 * entry] = 32'h0000_FFFF;
                writable_address[6 + 3 * entry] = 15'h0012 + 4 * entry;
                writable_bits[6 + 3 * entry] = 32'hFFFF_FFFF;
            end
            for (pass = 0; pass < 2; pass = pass + 1) begin
                // Only the bits that a register keeps are written, so no START or RESTART goes out.
                for (step = 0; step < 16; step = step + 1) begin
                    entry = pass ? 15 - step : step;
                    written[entry] = (32'h1000_0001 * (entry + 1)) ^ {32{pass[0]}};
                    written[entry] = written[entry] & writable_bits[entry];
                    write_register(writable_address[entry], written[entry]);
                end
                for (entry = 0; entry < 16; entry = entry + 1) begin
                    read_register(writable_address[entry], value);
                    if (value != written[entry]) begin
                        $display("register 0x%04h read 0x%08h after pass %0d, written 0x%08h",
                                 writable_address[entry], value, pass, written[entry]);
                    end
                    check(value == written[entry], "register kept over writes to the others");
                end
            end
            check(band_scale[31:0] == written[6] && band_target[15:0] == written[5][15:0],
                  "band 0 outputs kept over writes to the others");
        end
    endtask

    // A write that waits for the port when the core reset comes is dropped as a
    // read is. It sets REFUSED and, unlike a read, never LATE_READ.
    task check_dropped_write;
        integer aborts_before;
        reg [31:0] value;
        begin
            extra_latency = 400;
            aborts_before = aborts;
            write_register(15'h1040, 32'h0000_0099);
            write_register(15'h0001, 32'h0000_0001);
            extra_latency = 0;
            settle;
            check(aborts == aborts_before + 1 && hm_req == 1'b0, "waiting write dropped at core reset");
            read_register(15'h0002, value);
            check(value == 32'h0000_0003, "REFUSED after the dropped write");
            write_register(15'h0002, 32'h0000_0002);
            write_register(15'h0001, 32'h0000_0000);
            read_register(15'h0002, value);
            check(value == 32'd0, "STATUS clean after the dropped write");
        end
    endtask

    // REVISION
    task check_revision;
        reg [31:0] value;
        begin
            read_register(REVISION_ADDRESS, value);
            $display("REVISION read 0x%08h, revision %0d expected", value, REVISION);
            check(value == REVISION, "REVISION value");
            read_register(15'h0002, value);
            check(value == 32'd0, "REVISION read sets no flag");

            write_register(REVISION_ADDRESS, ~REVISION);
            read_register(15'h0002, value);
            check(value == 32'h0000_0004, "BAD_ADDRESS after a write to REVISION");
            write_register(15'h0002, 32'h0000_0004);
            read_register(REVISION_ADDRESS, value);
            check(value == REVISION, "REVISION unchanged after a write");
            read_register(15'h0000, value);
            check(value == 32'h4C57_0104, "ID unchanged after a write to REVISION");
        end
    endtask

    // Each bit of the field is forced as well, because at revision 0 the value
    // alone cannot tell a read of the field from a constant 0. Verilator keeps
    // the forced value of a net with a constant driver after release, so this
    // check runs last.
    task check_revision_bits;
        reg [31:0] value;
        begin
            force dut.u_regs.revision = 4'b1010;
            read_register(REVISION_ADDRESS, value);
            check(value == 32'h0000_000A, "REVISION field bits 3 and 1 reach the read data");
            force dut.u_regs.revision = 4'b0101;
            read_register(REVISION_ADDRESS, value);
            check(value == 32'h0000_0005, "REVISION field bits 2 and 0 reach the read data");
            release dut.u_regs.revision;
        end
    endtask

`ifdef HOST_SAT_CHANNEL
    // SATURATION BY CHANNEL
    // The front end raises FRONT_SAT's event as the OR of the two channel events.
    task drive_saturation(input [1:0] channels);
        begin
            front_sat_a = channels[0];
            front_sat_b = channels[1];
            front_sat = |channels;
        end
    endtask

    task saturation_event(input [1:0] channels);
        begin
            @(negedge clk);
            drive_saturation(channels);
            @(negedge clk);
            drive_saturation(2'b00);
        end
    endtask

    // From clear flags, the flags of the event and FRONT_SAT must all set on the edge that ends it.
    task check_set_edge(input [1:0] channels);
        begin
            @(negedge clk);
            check({dut.u_regs.front_status, dut.u_regs.sat_b_flag, dut.u_regs.sat_a_flag} == 3'b000,
                  "saturation flags clear before the event");
            drive_saturation(channels);
            @(posedge clk);
            #(1);
            check({dut.u_regs.front_status, dut.u_regs.sat_b_flag, dut.u_regs.sat_a_flag} == {1'b1, channels},
                  "channel flags and FRONT_SAT set on the same edge");
            @(negedge clk);
            drive_saturation(2'b00);
        end
    endtask

    // A clearing write of both bits meets an event of the given channels in the same cycle.
    task clear_meets_event(input [1:0] channels);
        begin
            fork
                write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003);
                begin
                    @(negedge clk);
                    while (!(dut.u_regs.register_write && dut.u_regs.select_sat_channel)) begin
                        @(negedge clk);
                    end
                    drive_saturation(channels);
                    @(negedge clk);
                    drive_saturation(2'b00);
                end
            join
        end
    endtask

    task check_sat_channel;
        begin
            expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_CHANNEL left clear by FRONT_SAT's event alone");
            write_register(15'h0003, 32'hFFFF_FFFF);

            // Channel A alone
            check_set_edge(2'b01);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001, "SAT_A alone");
            expect_register(15'h0003, 32'h8000_0000, "FRONT_SAT with SAT_A");
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001, "SAT_A sticky");
            write_register(15'h0003, 32'h8000_0000);
            expect_register(15'h0003, 32'd0, "FRONT_SAT cleared");
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001, "SAT_A kept over a clear of FRONT_SAT");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001);
            expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_A cleared by its write");
            expect_register(15'h0002, 32'd0, "SAT_CHANNEL accesses set no flag");

            // Channel B alone
            check_set_edge(2'b10);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002, "SAT_B alone");
            expect_register(15'h0003, 32'h8000_0000, "FRONT_SAT with SAT_B");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0000);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002, "writing 0 leaves SAT_B");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002, "clearing SAT_A leaves SAT_B");
            write_register(SAT_CHANNEL_ADDRESS, 32'hFFFF_FFFC);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002, "bits 31:2 of a write clear nothing");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002);
            expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_B cleared by its write");
            write_register(15'h0003, 32'h8000_0000);

            // Both channels
            check_set_edge(2'b11);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003, "SAT_A and SAT_B together");
            write_register(15'h0003, 32'h7FFF_FFFF);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003, "SAT_CHANNEL kept over a clear of the other IRQ bits");
            expect_register(15'h0003, 32'h8000_0000, "FRONT_SAT kept over a clear of the other IRQ bits");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001, "clearing SAT_B leaves SAT_A");
            expect_register(15'h0003, 32'h8000_0000, "FRONT_SAT kept over a clear of SAT_CHANNEL");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001);
            expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_A cleared after SAT_B");
            write_register(15'h0003, 32'h8000_0000);
            expect_register(15'h0002, 32'd0, "SAT_CHANNEL writes set no flag");

            // An event in the cycle of its clearing write leaves the bit set.
            saturation_event(2'b10);
            clear_meets_event(2'b01);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0001, "SAT_A event wins over its clear, SAT_B cleared");
            saturation_event(2'b01);
            clear_meets_event(2'b10);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0002, "SAT_B event wins over its clear, SAT_A cleared");
            clear_meets_event(2'b11);
            expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003, "both events win over their clears");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003);
            expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_CHANNEL cleared");

            // irq follows FRONT_SAT alone.
            write_register(15'h0003, 32'hFFFF_FFFF);
            write_register(15'h0004, 32'h8000_0000);
            saturation_event(2'b01);
            repeat (3) @(posedge clk);
            check(irq == 1'b1, "irq from FRONT_SAT of a channel A event");
            write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003);
            settle;
            check(irq == 1'b1, "irq kept over a clear of SAT_CHANNEL");
            write_register(15'h0003, 32'h8000_0000);
            settle;
            check(irq == 1'b0, "irq cleared with FRONT_SAT");
            write_register(15'h0004, 32'd0);
        end
    endtask
`endif

    integer index;
    integer trial;
    integer late_words;
    integer good_words;
    integer irq_cycles;
    integer quiesce_cycle;
    integer reset_cycle;
    reg [31:0] value;
    reg [31:0] expected;
    reg [14:0] address;

    // STIMULUS
    initial begin
        for (index = 0; index < 32768; index = index + 1) begin
            memory[index] = {17'h1A5A5, index[14:0]};
        end

        // The resets fall after time 0, so that every asynchronous reset sees an edge.
        #(1);
        rst_n = 1'b0;
        spi_cs_n = 1'b1;
        #(50);
        started = 1'b1;
        #(52);
        rst_n = 1'b1;

        // Access right after the pad reset ends.
        read_register(15'h0000, value);
        check(value == 32'h4C57_0104, "ID after pad reset");
        read_register(15'h0002, value);
        check(value == 32'd0, "STATUS clean after pad reset");
        check((REVISION >= 1) == SAT_CHANNEL_PRESENT, "SAT_CHANNEL built in from revision 1 on");
        check_revision;
`ifdef HOST_SAT_CHANNEL
        expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_CHANNEL clear after pad reset");
`else
        expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "0x007 reads 0 at revision 0");
        expect_register(15'h0002, 32'h0000_0004, "BAD_ADDRESS after a read of 0x007 at revision 0");
        write_register(15'h0002, 32'h0000_0004);
        write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003);
        expect_register(15'h0002, 32'h0000_0004, "BAD_ADDRESS after a write to 0x007 at revision 0");
        write_register(15'h0002, 32'h0000_0004);
`endif

        // FRONT-END REGISTERS
        write_register(15'h0008, 32'hDEAD_BEEF);
        write_register(15'h0009, 32'h0102_0304);
        write_register(15'h000A, 32'h8000_0011);
        settle;
        check(nco_freq_a == 32'hDEAD_BEEF, "NCO_FREQ_A output");
        check(nco_freq_b == 32'h0102_0304, "NCO_FREQ_B output");
        check(loop_ctrl == 32'h8000_0011, "LOOP_CTRL output");
        read_register(15'h0008, value);
        check(value == 32'hDEAD_BEEF, "NCO_FREQ_A read back");
        read_register(15'h000C, value);
        check(value == 32'h1234_5678, "FREQ_A");
        read_register(15'h000D, value);
        check(value == 32'h9ABC_DEF0, "FREQ_B");

        // Burst read across registers.
        spi_frame(1'b1, 15'h0008, 3, 0);
        check(read_words[0] == 32'hDEAD_BEEF && read_words[1] == 32'h0102_0304 && read_words[2] == 32'h8000_0011,
              "burst read of NCO_FREQ_A to LOOP_CTRL");

        // BAND REGISTERS
        read_register(15'h0012, value);
        check(value == 32'h0011_2AA0 && band_scale[31:0] == 32'h0011_2AA0, "BAND_SCALE reset value");
        write_register(15'h0011 + 4 * 2, 32'h0000_0040);
        write_register(15'h0012 + 4 * 3, 32'hCAFE_F00D);
        write_register(15'h0010 + 4 * 1, 32'h0000_0001);
        settle;
        check(band_target[16*2 +: 16] == 16'h0040, "BAND_TARGET 2 output");
        check(band_scale[32*3 +: 32] == 32'hCAFE_F00D, "BAND_SCALE 3 output");
        check(band_hold == 4'b0010, "BAND_CTRL hold 1");
        read_register(15'h0013 + 4 * 2, value);
        check(value == 32'h0001_0003, "BAND_STATUS 2");
        read_register(15'h0010 + 4 * 1, value);
        check(value == 32'h0000_0001, "BAND_CTRL 1 read back");
        write_register(15'h0010 + 4 * 1, 32'h0000_0003);
        write_register(15'h0010 + 4 * 1, 32'h0000_0005);
        settle;
        check(start_pulses == 1 && restart_pulses == 1, "START and RESTART pulses");
        check(band_hold == 4'b0010, "hold kept through START");

        check_writable_registers;

        // The interrupt checks below start with every source masked.
        write_register(15'h0004, 32'd0);

        // MEMORY ACCESS
        write_words[0] = 32'h1111_0001;
        write_words[1] = 32'h2222_0002;
        write_words[2] = 32'h3333_0003;
        write_words[3] = 32'h4444_0004;
        spi_frame(1'b0, 15'h1C00, 4, 0);
        settle;
        check(memory[15'h1C00] == 32'h1111_0001 && memory[15'h1C03] == 32'h4444_0004, "frame buffer burst write");
        spi_frame(1'b1, 15'h1BFE, 4, 0);
        check(read_words[0] == {17'h1A5A5, 15'h1BFE} && read_words[1] == {17'h1A5A5, 15'h1BFF}
              && read_words[2] == 32'h1111_0001 && read_words[3] == 32'h2222_0002, "frame buffer burst read");
        write_register(15'h31FF, 32'h0000_ABCD);
        settle;
        check(memory[15'h31FF] == 32'h0000_ABCD, "window write");
        write_register(15'h2101, 32'h7FFF_0000);
        settle;
        check(memory[15'h2101] == 32'h7FFF_0000, "accumulator half 1 write");

        // Writes to accumulator half 0 are refused.
        index = memory_writes;
        write_register(15'h2100, 32'h5555_5555);
        settle;
        check(memory_writes == index, "half 0 write reached the port");
        read_register(15'h0002, value);
        check(value == 32'h0000_0008, "ACCUM_REFUSED set");
        read_register(15'h2100, value);
        check(value == {17'h1A5A5, 15'h2100}, "half 0 read");

        // Unmapped and read-only addresses.
        read_register(15'h3200, value);
        check(value == 32'd0, "unmapped read returns zero");
        write_register(15'h0000, 32'hFFFF_FFFF);
        write_register(15'h0002, 32'h0000_0008);
        read_register(15'h0002, value);
        check(value == 32'h0000_0004, "BAD_ADDRESS set, ACCUM_REFUSED cleared");
        write_register(15'h0002, 32'h0000_0004);
        read_register(15'h0000, value);
        check(value == 32'h4C57_0104, "ID unchanged");

        // Prefetch past the window does not flag.
        spi_frame(1'b1, 15'h31FF, 1, 0);
        check(read_words[0] == 32'h0000_ABCD, "last window word");
        read_register(15'h0002, value);
        check(value == 32'd0, "prefetch past the window left no flag");

        // Worst-case slot wait at 25 MHz is never late.
        measuring = 1'b1;
        for (trial = 0; trial < 12; trial = trial + 1) begin
            half_period = 20.0 + 0.37 * trial;
            address = 15'h1000 + 37 * trial;
            spi_frame(1'b1, address, 2, 0);
            check(read_words[0] == {17'h1A5A5, address} && read_words[1] == {17'h1A5A5, address + 15'd1},
                  "memory read at 25 MHz");
        end
        half_period = 20.0;
        measuring = 1'b0;
        $display("first-word margin at 25 MHz: %0d SCK periods over %0d loads", least_margin, load_count);
        read_register(15'h0002, value);
        check(value == 32'd0, "no late read at 25 MHz");

        // INTERRUPTS
        // Events change on the falling edge, away from the edge that samples them.
        @(negedge clk);
        ev_transform_done = 4'b0100;
        @(negedge clk);
        ev_transform_done = 4'b0000;
        repeat (4) @(posedge clk);
        check(irq == 1'b0, "irq masked");
        read_register(15'h0003, value);
        check(value == 32'h0000_0004, "IRQ_STATUS transform done 2");
        write_register(15'h0004, 32'h8000_0004);
        settle;
        check(irq == 1'b1, "irq enabled");
        write_register(15'h0003, 32'h0000_0004);
        settle;
        check(irq == 1'b0, "irq cleared");

        // irq rises on the second rising edge after the event pulse begins.
        @(negedge clk);
        ev_transform_done = 4'b0100;
        @(negedge clk);
        ev_transform_done = 4'b0000;
        irq_cycles = 1;
        while (irq == 1'b0 && irq_cycles < 10) begin
            @(posedge clk);
            #(1);
            irq_cycles = irq_cycles + 1;
        end
        $display("irq rose %0d cycles after the event", irq_cycles);
        check(irq_cycles == 2, "irq two cycles after the event");

        // An event in the cycle of its clearing write leaves the bit set.
        fork
            write_register(15'h0003, 32'h0000_0004);
            begin
                @(negedge clk);
                while (!(dut.u_regs.register_write && dut.u_regs.select_irq_status)) begin
                    @(negedge clk);
                end
                ev_transform_done = 4'b0100;
                @(negedge clk);
                ev_transform_done = 4'b0000;
            end
        join
        read_register(15'h0003, value);
        check(value == 32'h0000_0004, "event wins over clear");
        write_register(15'h0003, 32'h0000_0004);

        // Other sources land in their fields.
        @(negedge clk);
        ev_average_done = 4'b1000;
        ev_start_refused = 4'b0001;
        ev_saturated = 4'b0010;
        front_sat = 1'b1;
        @(negedge clk);
        ev_average_done = 4'b0000;
        ev_start_refused = 4'b0000;
        ev_saturated = 4'b0000;
        front_sat = 1'b0;
        read_register(15'h0003, value);
        check(value == 32'h8201_0800, "IRQ_STATUS fields");
        write_register(15'h0003, 32'hFFFF_FFFF);
        read_register(15'h0003, value);
        check(value == 32'd0, "IRQ_STATUS cleared");
`ifdef HOST_SAT_CHANNEL
        check_sat_channel;
`endif

        // LATE READS
        // SCK beyond the limit and a slow port make reads late. A late word is
        // zero and every other word must still be the right one.
        late_words = 0;
        good_words = 0;
        for (trial = 0; trial < 6; trial = trial + 1) begin
            extra_latency = 40 + 50 * trial;
            spi_frame(1'b1, 15'h1200 + 8 * trial, 5, 0);
            for (index = 0; index < 5; index = index + 1) begin
                address = 15'h1200 + 8 * trial + index;
                expected = {17'h1A5A5, address};
                if (read_words[index] == 32'd0) begin
                    late_words = late_words + 1;
                end else begin
                    good_words = good_words + 1;
                    check(read_words[index] == expected, "late frame delivered a wrong word");
                end
            end
        end
        extra_latency = 0;
        settle;
        $display("late frames: %0d late and %0d good words", late_words, good_words);
        check(late_words > 0 && good_words > 0, "late frames had late and good words");
        read_register(15'h0002, value);
        check(value == 32'h0000_0010, "LATE_READ set");
        write_register(15'h0002, 32'h0000_0010);

        // FRAME CUT BY SPI_CS_N
        index = memory_writes;
        write_words[0] = 32'hAAAA_0001;
        write_words[1] = 32'hBBBB_0002;
        spi_frame(1'b0, 15'h1100, 2, 16 + 32 + 31);
        settle;
        check(memory_writes == index + 1, "cut frame wrote one word");
        check(memory[15'h1100] == 32'hAAAA_0001 && memory[15'h1101] == {17'h1A5A5, 15'h1101}, "cut frame contents");
        spi_frame(1'b1, 15'h0000, 1, 20);
        read_register(15'h0000, value);
        check(value == 32'h4C57_0104, "frame after a cut header");

        // HOST CORE RESET
`ifdef HOST_SAT_CHANNEL
        saturation_event(2'b11);
        expect_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003, "SAT_CHANNEL set before the core reset");
`endif
        quiesce_cycle = -1;
        reset_cycle = -1;
        fork
            write_register(15'h0001, 32'h0000_0001);
            while (reset_cycle < 0) begin
                @(posedge clk);
                #(1);
                if (mem_quiesce && quiesce_cycle < 0) begin
                    quiesce_cycle = cycle;
                end
                if (!core_rst_n) begin
                    reset_cycle = cycle;
                end
            end
        join
        $display("mem_quiesce leads the core reset by %0d cycles", reset_cycle - quiesce_cycle);
        check(reset_cycle - quiesce_cycle >= 3, "quiesce ahead of the core reset");
        check(nco_freq_a == 32'd0 && band_hold == 4'd0, "core registers reset");
        read_register(15'h0001, value);
        check(value == 32'h0000_0001, "CONTROL read back");
        read_register(15'h0002, value);
        check(value == 32'h0000_0001, "STATUS shows the core in reset");
        expect_register(REVISION_ADDRESS, REVISION, "REVISION read while the core is down");
        expect_register(15'h0002, 32'h0000_0001, "REVISION read while the core is down sets no flag");
        write_register(REVISION_ADDRESS, ~REVISION);
        expect_register(15'h0002, 32'h0000_0005, "BAD_ADDRESS, not REFUSED, for a REVISION write while down");
        write_register(15'h0002, 32'h0000_0004);
        expect_register(REVISION_ADDRESS, REVISION, "REVISION unchanged by a write while the core is down");
`ifdef HOST_SAT_CHANNEL
        expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_CHANNEL read refused while the core is down");
        expect_register(15'h0002, 32'h0000_0003, "REFUSED after a SAT_CHANNEL read while down");
        write_register(15'h0002, 32'h0000_0002);
        write_register(SAT_CHANNEL_ADDRESS, 32'h0000_0003);
        expect_register(15'h0002, 32'h0000_0003, "REFUSED after a SAT_CHANNEL write while down");
        write_register(15'h0002, 32'h0000_0002);
        check(core_rst_n == 1'b0, "core reset asserted for the event while down");
        saturation_event(2'b11);
`else
        expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "0x007 reads 0 while the core is down at revision 0");
        expect_register(15'h0002, 32'h0000_0005, "BAD_ADDRESS, not REFUSED, for 0x007 while down at revision 0");
        write_register(15'h0002, 32'h0000_0004);
`endif
        write_register(15'h0008, 32'h0000_0077);
        index = memory_writes;
        write_register(15'h1000, 32'h0000_0077);
        read_register(15'h0008, value);
        check(value == 32'd0, "core register read refused");
        read_register(15'h0002, value);
        check(value == 32'h0000_0003, "REFUSED set");
        check(memory_writes == index && nco_freq_a == 32'd0, "no transfer while in reset");
        write_register(15'h0002, 32'h0000_0002);
        write_register(15'h0001, 32'h0000_0000);
        // First access after the core reset ends.
        write_register(15'h0009, 32'h0000_0055);
        read_register(15'h0009, value);
        check(value == 32'h0000_0055, "access after core reset");
        read_register(15'h0002, value);
        check(value == 32'd0, "STATUS clean after core reset");
`ifdef HOST_SAT_CHANNEL
        expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_CHANNEL cleared by the core reset");
        expect_register(15'h0003, 32'd0, "FRONT_SAT cleared by the core reset");
`endif

        // Core reset requested while a memory access waits for the port. The
        // read is late, and the access is dropped when the core goes down.
        extra_latency = 400;
        index = aborts;
        spi_frame(1'b1, 15'h1000, 1, 0);
        check(read_words[0] == 32'd0, "waiting read returned zero");
        write_register(15'h0001, 32'h0000_0001);
        extra_latency = 0;
        settle;
        check(aborts == index + 1 && hm_req == 1'b0, "waiting access dropped at core reset");
        read_register(15'h0002, value);
        check(value == 32'h0000_0013, "REFUSED and LATE_READ after the dropped access");
        write_register(15'h0002, 32'h0000_001E);
        write_register(15'h0001, 32'h0000_0000);
        read_register(15'h0002, value);
        check(value == 32'd0, "STATUS clean again");

        check_dropped_write;

        // PAD RESET IN MID-FRAME
        write_register(15'h000A, 32'h0000_0123);
`ifdef HOST_SAT_CHANNEL
        saturation_event(2'b11);
`endif
        fork
            spi_frame(1'b1, 15'h1000, 4, 0);
            begin
                #(900);
                rst_n = 1'b0;
                #(200);
                rst_n = 1'b1;
            end
        join
        check(loop_ctrl == 32'd0, "pad reset clears LOOP_CTRL");
        read_register(15'h0000, value);
        check(value == 32'h4C57_0104, "ID after a pad reset in mid-frame");
        read_register(15'h1005, value);
        check(value == {17'h1A5A5, 15'h1005}, "memory read after a pad reset");
        expect_register(REVISION_ADDRESS, REVISION, "REVISION after a pad reset in mid-frame");
`ifdef HOST_SAT_CHANNEL
        expect_register(SAT_CHANNEL_ADDRESS, 32'd0, "SAT_CHANNEL cleared by the pad reset");
`endif

        // SCAN MODE RESETS
        scan_mode = 1'b1;
        #(50);
        check(core_rst_n == 1'b1, "core reset follows the pad in scan mode");
        rst_n = 1'b0;
        #(1);
        check(core_rst_n == 1'b0 && dut.host_rst_n == 1'b0, "pad reset passes straight in scan mode");
        rst_n = 1'b1;
        #(1);
        check(core_rst_n == 1'b1 && dut.frame_rst_n == 1'b1, "spi_cs_n masked in scan mode");
        scan_mode = 1'b0;

        #(200);
        check_revision_bits;
        if (errors == 0) begin
            $display("HOST UNIT PASS");
        end else begin
            $display("HOST UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(5_000_000);
        $display("HOST UNIT FAIL: watchdog");
        $finish;
    end

endmodule
