`timescale 1ns/1ps

// Dracaena-ACQ top-level testbench
module dracaena_acq_tb;

    // figures from the specification
    localparam int          REPORT_LATENCY = 12544;
    localparam int          STRIDE_MIN = 314;
    localparam int          STRIDE_DEFAULT = 314;
    localparam int          PERIOD_SAMPLES = 8184;
    localparam int          CONFIRM_STRIDE = 372;
    localparam int          CONFIRM_GUARD = 744;
    localparam int          SNAPSHOT_SAMPLES = 1024;
    localparam int          PASS_MAX = 31;
    localparam logic [31:0] ID_VALUE = 32'h44524143;
    localparam int          E1_CODE_LENGTH = 4092;
    localparam int          E1_START_LIMIT = 3836;
    localparam int          DRIFT_MARGIN = 32;
    localparam int          CONFIRM_SLOTS = 22;
    localparam int          STEP_CYCLES_MEASURED = 11701;

    // register map
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_STRIDE = 8'h03;
    localparam logic [7:0] ADDR_PASSES = 8'h04;
    localparam logic [7:0] ADDR_WEIGHT = 8'h05;
    localparam logic [7:0] ADDR_WINDOW_FIRST = 8'h06;
    localparam logic [7:0] ADDR_WINDOW_COUNT = 8'h07;
    localparam logic [7:0] ADDR_DOPPLER_BASE = 8'h08;
    localparam logic [7:0] ADDR_DOPPLER_STEP = 8'h09;
    localparam logic [7:0] ADDR_BIN_COUNT = 8'h0A;
    localparam logic [7:0] ADDR_SURF_ADDR = 8'h0B;
    localparam logic [7:0] ADDR_SURF_DATA = 8'h0C;
    localparam logic [7:0] ADDR_STEP_COUNT = 8'h10;
    localparam logic [7:0] ADDR_DROP_COUNT = 8'h11;
    localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h12;
    localparam logic [7:0] ADDR_FLAGGED_COUNT = 8'h13;
    localparam logic [7:0] ADDR_STEP_CYCLES_MAX = 8'h14;
    localparam logic [7:0] ADDR_CAND_BASE = 8'h20;
    localparam logic [7:0] ADDR_CONFIRM_BASE = 8'h40;

    localparam logic [31:0] CONTROL_START = 32'h1;
    localparam logic [31:0] CONTROL_STOP = 32'h2;
    localparam logic [31:0] CONTROL_CONFIRM = 32'h4;
    localparam logic [31:0] CONTROL_SYSTEM = 32'h8;
    localparam logic [31:0] CONTROL_CONTINUOUS = 32'h10;

    // packet fields
    localparam int BIT_REPLICA_LATE = 45;
    localparam int BIT_SAMPLE_GAP = 46;
    localparam int BIT_OVERRUN = 47;
    localparam int BIT_OVERFLOW = 49;
    localparam int BIT_CONFIRM = 50;
    localparam int BIT_WRITTEN = 51;
    localparam int BIT_RESTART = 56;
    localparam int BIT_LATE = 42;

    // The bench sees the time reference only as the smp_clk edge that captures the boundary
    // sample. The FIFO write follows one smp_clk cycle later, the first core edge after it comes
    // 0 to 1 cycle later by phase, and four more core edges (second pointer flop, flush stage,
    // ring write, the edge that samples TVALID) plus L bring beat 0 to the monitor. The window
    // is therefore exactly one cycle wide, and a latency one cycle longer leaves it. The
    // tolerance only covers the rounding of times to the picosecond.
    localparam real CROSSING_EDGES = 4.0;
    localparam real OFFSET_TOLERANCE = 0.01;
    localparam real SPACING_TOLERANCE = 2.0;

    // bench sizes
    localparam int MAX_SAMPLES = 1 << 19;
    localparam int MAX_PACKETS = 2048;
    localparam int MAX_WRITES = 256;
    localparam int MAX_CHIPS = 16384;
    localparam int REGISTER_TIMEOUT = 4000;
    localparam int MAX_PRINTED_FAILURES = 60;

    // clocks
    localparam real SMP_PERIOD_NS = 61.094;
    localparam real REG_PERIOD_NS = 25.0;
    localparam int  SAMPLE_SPACING = 8;

    localparam longint CORE_START_PS = 2300;

    real  core_period_ns = 12.218;
    logic core_clk = 1'b0;
    logic smp_clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        #2.3;
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #7.9;
        forever #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
    end

    initial begin
        #4.6;
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end

    // ports
    logic        core_rst_n = 1'b0;
    logic        smp_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [7:0]  smp_data = 8'h00;
    logic        rep_req_valid;
    logic [13:0] rep_req_start;
    logic        rep_req_ready;
    logic        rep_valid;
    logic        rep_chip;
    logic        rep_last;
    logic        rep_ready;
    logic        rpt_tvalid;
    logic [63:0] rpt_tdata;
    logic        rpt_tlast;
    logic        rpt_tready = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = 8'h00;
    logic [31:0] reg_wdata = 32'h0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_out;

    dracaena_acq dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_clk       (smp_clk),
        .smp_rst_n     (smp_rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .rep_req_valid (rep_req_valid),
        .rep_req_start (rep_req_start),
        .rep_req_ready (rep_req_ready),
        .rep_valid     (rep_valid),
        .rep_chip      (rep_chip),
        .rep_last      (rep_last),
        .rep_ready     (rep_ready),
        .rpt_tvalid    (rpt_tvalid),
        .rpt_tdata     (rpt_tdata),
        .rpt_tlast     (rpt_tlast),
        .rpt_tready    (rpt_tready),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // run state
    string test_name = "";
    string case_name = "";
    string fault_name = "";
    int    seed = 1;
    bit    verbose = 1'b0;
    int    failures = 0;
    bit    finished = 1'b0;
    bit    reset_checks = 1'b0;
    real   watchdog_ns = 2.0e6;

    // The time is read into a variable first, because $realtime inside a product is truncated
    // to whole nanoseconds in Verilator 5.046.
    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    function automatic real core_period_ps();
        return core_period_ns * 1000.0;
    endfunction

    // report latency window, in core cycles after L
    function automatic real report_offset_min();
        return SMP_PERIOD_NS / core_period_ns + CROSSING_EDGES - OFFSET_TOLERANCE;
    endfunction

    function automatic real report_offset_max();
        return SMP_PERIOD_NS / core_period_ns + CROSSING_EDGES + 1.0 + OFFSET_TOLERANCE;
    endfunction

    function automatic void fail(input string message);
        failures++;
        if (failures <= MAX_PRINTED_FAILURES) begin
            $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
        end
    endfunction

    // case files
    logic [31:0]    params [0:15];
    logic [39:0]    write_list [0:MAX_WRITES-1];
    logic [7:0]     sample_memory [0:MAX_SAMPLES-1];
    logic           code_memory [0:MAX_CHIPS-1];
    logic [63:0]    report_memory [0:2*MAX_PACKETS-1];
    logic [31:0]    surface_memory [0:1023];
    logic [31:0]    candidate_memory [0:31];
    logic [31:0]    confirm_memory [0:15];
    logic [16383:0] code_bits = '0;

    int write_total = 0;
    int sample_total = 0;
    int start_count = 0;
    int packet_total = 0;
    int code_length = 4092;
    int withheld_step = -1;
    int candidate_total = 0;
    int confirm_total = 0;
    int withheld_request = -1;
    int request_base = 0;
    int rises_base = 0;
    int fills_base = 0;
    int replica_start_total = 0;
    logic [31:0] replica_start_memory [0:4095];
    localparam logic [31:0] NO_START = 32'hffffffff;
    bit withheld_release = 1'b0;
    int misplaced_request = -1;
    int truncated_request = -1;
    int extended_request = -1;

    int expected_index [int];
    int expected_first_step = 0;
    int expected_last_search_step = 0;

    function automatic bit file_exists(input string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            return 1'b0;
        end
        $fclose(descriptor);
        return 1'b1;
    endfunction

    function automatic bit load_file(input string name);
        string path;
        path = {"tests/cases/", case_name, "/", name};
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic load_case();
        string directory;
        directory = {"tests/cases/", case_name, "/"};
        for (int i = 0; i < 16; i++) begin
            params[i] = '0;
        end
        for (int i = 0; i < MAX_SAMPLES; i++) begin
            sample_memory[i] = 8'h00;
        end
        if (!load_file("params.hex") || !load_file("writes.hex") || !load_file("samples.hex")
            || !load_file("code.hex") || !load_file("reports.hex") || !load_file("surface.hex")
            || !load_file("candidates.hex") || !load_file("confirm.hex")) begin
            finish_run();
        end
        $readmemh({directory, "params.hex"}, params);
        $readmemh({directory, "writes.hex"}, write_list);
        $readmemh({directory, "samples.hex"}, sample_memory);
        $readmemh({directory, "code.hex"}, code_memory);
        $readmemh({directory, "reports.hex"}, report_memory);
        $readmemh({directory, "surface.hex"}, surface_memory);
        $readmemh({directory, "candidates.hex"}, candidate_memory);
        $readmemh({directory, "confirm.hex"}, confirm_memory);
        replica_start_total = 0;
        if (file_exists({directory, "replica_starts.hex"})) begin
            for (int i = 0; i < 4096; i++) begin
                replica_start_memory[i] = NO_START;
            end
            $readmemh({directory, "replica_starts.hex"}, replica_start_memory);
            while (replica_start_total < 4096 && replica_start_memory[replica_start_total] != NO_START) begin
                replica_start_total++;
            end
            $display("case %s: %0d replica start chips from the model", case_name, replica_start_total);
        end

        write_total = int'(params[0]);
        sample_total = int'(params[1]);
        start_count = int'(params[2]);
        packet_total = int'(params[3]);
        code_length = int'(params[4]);
        withheld_step = int'(params[5]) - 1;
        candidate_total = int'(params[6]);
        confirm_total = int'(params[7]);
        if (write_total > MAX_WRITES || sample_total > MAX_SAMPLES || packet_total > MAX_PACKETS
            || code_length > MAX_CHIPS || code_length < 256 || packet_total < 1) begin
            fail($sformatf("case %s has sizes the bench cannot hold", case_name));
            finish_run();
        end
        for (int i = 0; i < code_length; i++) begin
            code_bits[i] = code_memory[i];
        end

        // expected packets by step number
        expected_index.delete();
        expected_first_step = int'(report_memory[0][15:0]);
        expected_last_search_step = expected_first_step;
        for (int i = 0; i < packet_total; i++) begin
            int step;
            step = int'(report_memory[2*i][15:0]);
            if (expected_index.exists(step)) begin
                fail($sformatf("case %s lists step %0d twice", case_name, step));
            end
            expected_index[step] = i;
            if (!report_memory[2*i][BIT_CONFIRM] && step > expected_last_search_step) begin
                expected_last_search_step = step;
            end
            if (report_memory[2*i][BIT_OVERFLOW] || report_memory[2*i+1][BIT_LATE]) begin
                fail($sformatf("case %s sets the late or overflow bit of step %0d", case_name, step));
            end
        end
        if (withheld_step >= 0) begin
            withheld_request = withheld_step - expected_first_step;
        end

        // the run may take about as long as the samples last, plus the readout
        watchdog_ns = real'(sample_total + 8 * SNAPSHOT_SAMPLES) * SAMPLE_SPACING * SMP_PERIOD_NS + 3.0e6;
        $display("case %s: %0d writes, %0d samples, START at %0d, %0d packets, code %0d chips",
                 case_name, write_total, sample_total, start_count, packet_total, code_length);
    endtask

    // code generator and report sink
    int     generator_requests;
    int     generator_rises;
    int     generator_fills;
    int     generator_errors;
    int     chip_shift = 0;
    logic   packet_strobe;
    logic [63:0] packet_beat0;
    logic [63:0] packet_beat1;
    longint packet_present_ps;
    longint packet_shown_edge;
    longint packet_taken_edge;
    longint monitor_edges;
    int     monitor_broken;
    int     monitor_errors;

    acq_code_generator u_code_generator (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .code_bits         (code_bits),
        .code_length       (code_length),
        .chip_shift        (chip_shift),
        .withheld_request  (withheld_request),
        .withheld_release  (withheld_release),
        .misplaced_request (misplaced_request),
        .truncated_request (truncated_request),
        .extended_request  (extended_request),
        .rep_req_valid     (rep_req_valid),
        .rep_req_start     (rep_req_start),
        .rep_req_ready     (rep_req_ready),
        .rep_ready         (rep_ready),
        .rep_valid         (rep_valid),
        .rep_chip          (rep_chip),
        .rep_last          (rep_last),
        .request_count     (generator_requests),
        .valid_rises       (generator_rises),
        .fill_count        (generator_fills),
        .error_count       (generator_errors)
    );

    // With +stream_delay=N the monitor sees the stream N core cycles late, as it would see a
    // block whose report latency is N cycles longer. This is for showing that the latency
    // window fails such a block, and only the workload run is meant to take it.
    localparam int STREAM_DELAY_MAX = 4;

    int          stream_delay = 0;
    logic        delayed_tvalid [STREAM_DELAY_MAX];
    logic [63:0] delayed_tdata [STREAM_DELAY_MAX];
    logic        delayed_tlast [STREAM_DELAY_MAX];
    logic        delayed_tready [STREAM_DELAY_MAX];
    logic        seen_tvalid;
    logic [63:0] seen_tdata;
    logic        seen_tlast;
    logic        seen_tready;

    initial begin
        void'($value$plusargs("stream_delay=%d", stream_delay));
        if (stream_delay < 0 || stream_delay > STREAM_DELAY_MAX) begin
            stream_delay = 0;
        end
        for (int i = 0; i < STREAM_DELAY_MAX; i++) begin
            delayed_tvalid[i] = 1'b0;
            delayed_tdata[i] = '0;
            delayed_tlast[i] = 1'b0;
            delayed_tready[i] = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        delayed_tvalid[0] <= rpt_tvalid;
        delayed_tdata[0] <= rpt_tdata;
        delayed_tlast[0] <= rpt_tlast;
        delayed_tready[0] <= rpt_tready;
        for (int i = 1; i < STREAM_DELAY_MAX; i++) begin
            delayed_tvalid[i] <= delayed_tvalid[i-1];
            delayed_tdata[i] <= delayed_tdata[i-1];
            delayed_tlast[i] <= delayed_tlast[i-1];
            delayed_tready[i] <= delayed_tready[i-1];
        end
    end

    always_comb begin
        if (stream_delay == 0) begin
            seen_tvalid = rpt_tvalid;
            seen_tdata = rpt_tdata;
            seen_tlast = rpt_tlast;
            seen_tready = rpt_tready;
        end else begin
            seen_tvalid = delayed_tvalid[stream_delay-1];
            seen_tdata = delayed_tdata[stream_delay-1];
            seen_tlast = delayed_tlast[stream_delay-1];
            seen_tready = delayed_tready[stream_delay-1];
        end
    end

    acq_report_monitor u_report_monitor (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .armed             (reset_checks),
        .tvalid            (seen_tvalid),
        .tdata             (seen_tdata),
        .tlast             (seen_tlast),
        .tready            (seen_tready),
        .packet_strobe     (packet_strobe),
        .packet_beat0      (packet_beat0),
        .packet_beat1      (packet_beat1),
        .packet_present_ps (packet_present_ps),
        .packet_shown_edge (packet_shown_edge),
        .packet_taken_edge (packet_taken_edge),
        .edge_count        (monitor_edges),
        .broken_packets    (monitor_broken),
        .error_count       (monitor_errors)
    );

    // sample feeder
    longint capture_ps [0:MAX_SAMPLES-1];
    longint capture_edge [0:MAX_SAMPLES-1];
    bit     capture_near_edge [0:MAX_SAMPLES-1];
    int     sample_count = 0;
    int     data_index = 0;
    bit     feed_enable = 1'b0;
    bit     feed_uncounted = 1'b0;
    int     feed_spacing = SAMPLE_SPACING;
    bit     drive_counted = 1'b0;
    bit     sample_reset = 1'b1;
    int     release_offers = 0;
    event   slot_captured;

    int     feed_idle = 0;

    always @(posedge smp_clk) begin
        if (smp_valid === 1'b1) begin
            if (drive_counted) begin
                capture_ps[sample_count] = now_ps();
                capture_edge[sample_count] = monitor_edges;
                capture_near_edge[sample_count] = near_core_edge(now_ps());
                sample_count++;
                data_index++;
            end
            -> slot_captured;
        end
    end

    // Every input changes on the falling edge of its own clock. Verilator can apply a write made
    // at the rising edge before the flops behind the clock gates have sampled, so those would
    // see the new value one edge early. The sample-domain reset is driven here as well, which
    // lets the first slots after its release carry samples that the port must not take.
    always @(negedge smp_clk) begin
        smp_rst_n = !sample_reset;
        drive_counted = 1'b0;

        feed_idle++;
        if (smp_rst_n && release_offers > 0) begin
            smp_valid = 1'b1;
            smp_data = 8'h77;
            release_offers--;
        end else if (feed_enable && feed_idle >= feed_spacing) begin
            feed_idle = 0;
            smp_valid = 1'b1;
            if (feed_uncounted) begin
                smp_data = 8'h77;
            end else begin
                smp_data = (data_index < sample_total) ? sample_memory[data_index] : 8'h00;
                drive_counted = 1'b1;
            end
        end else begin
            smp_valid = 1'b0;
        end
    end

    // A capture that coincides with a core edge may fall on either side of it.
    function automatic bit near_core_edge(input longint time_ps);
        longint period;
        longint phase;
        period = longint'(core_period_ns * 1000.0 + 0.5);
        phase = (time_ps - CORE_START_PS - period / 2) % period;
        return phase < 5 || phase > period - 5;
    endfunction

    task automatic wait_for_samples(input int count);
        while (sample_count < count) begin
            @(sample_count);
        end
    endtask

    task automatic wait_for_received(input int count);
        while (received_count < count) begin
            @(received_count);
        end
    endtask

    task automatic wait_until_ps(input longint target);
        longint remaining;
        remaining = target - now_ps();
        if (remaining > 0) begin
            #(real'(remaining) / 1000.0);
        end
    endtask

    // Wait until count samples are in and then until the given number of core cycles after the
    // capture of sample count - 1.
    task automatic wait_after_sample(input int count, input real cycles);
        wait_for_samples(count);
        wait_until_ps(capture_ps[count - 1] + longint'(cycles * core_period_ps()));
    endtask

    // register port
    int     ack_rises = 0;
    logic   ack_seen = 1'b0;
    logic   request_seen = 1'b0;
    logic   core_seen = 1'b0;
    logic   core_fell_seen = 1'b0;
    int     core_falls = 0;
    int     core_falls_seen = 0;
    longint access_duration_ps = 0;

    always @(negedge core_rst_n) begin
        core_falls++;
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            if (reset_checks && (reg_ack !== 1'b0 || reg_rdata !== 32'h0)) begin
                fail("reg_ack or reg_rdata not 0 during the register-domain reset");
            end
        end else begin
            if ($isunknown(reg_ack)) begin
                fail("reg_ack unknown");
            end
            if (reg_ack === 1'b1 && ack_seen !== 1'b1) begin
                ack_rises++;
                if (request_seen !== 1'b1) begin
                    fail("reg_ack rose without a request");
                end
                // The register side sees core_rst_n one edge late, so a rise at the first edge
                // after the fall is allowed. Falls that can meet an acknowledge are kept 0.5 ns
                // clear of reg_clk edges, so a rise at the second edge always fails.
                if (core_seen !== 1'b1 && !core_fell_seen) begin
                    fail("reg_ack rose during the core reset");
                end
            end
        end

        // reg_ack is read here as it was before this edge, so the reset is judged at that edge too
        ack_seen = reg_ack;
        request_seen = reg_req;
        core_seen = core_rst_n;
        core_fell_seen = core_falls != core_falls_seen;
        core_falls_seen = core_falls;
    end

    task automatic register_access(input bit write, input logic [7:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data,
                                   input bit immediate = 1'b0);
        int     waited;
        int     rises;
        longint start_ps;

        // an immediate access raises the request now, and the caller keeps it off the rising edge
        if (!immediate) begin
            @(negedge reg_clk);
        end
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = write ? data : 32'h0;
        start_ps = now_ps();
        rises = ack_rises;

        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for the %s of address 0x%02h", write ? "write" : "read", address));
            @(negedge reg_clk);
            reg_req = 1'b0;
            read_data = 32'hdeadbeef;
            return;
        end
        read_data = reg_rdata;
        access_duration_ps = now_ps() - start_ps;
        @(negedge reg_clk);
        reg_req = 1'b0;

        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < 100);
        if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack stays high after the request for address 0x%02h fell", address));
        end
        if (ack_rises != rises + 1) begin
            fail($sformatf("%0d acknowledges for one access to address 0x%02h", ack_rises - rises, address));
        end
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        register_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address,
                           value, expected));
        end
    endtask

    // core-domain port checks
    bit search_active = 1'b0;
    bit requests_allowed = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            if (reset_checks && rep_req_valid !== 1'b0) begin
                fail("rep_req_valid not low during the core reset");
            end
            if (reset_checks && rep_ready !== 1'b0) begin
                fail("rep_ready not low during the core reset");
            end
        end else begin
            if ($isunknown({rep_req_valid, rep_ready})) begin
                fail("rep_req_valid or rep_ready unknown");
            end
            if (rep_req_valid === 1'b1 && !requests_allowed) begin
                fail("replica request while no search runs");
            end
        end
    end

    // Chips taken at the pins, grouped by the request transfer before them. A chip taken at
    // the edge of a transfer still belongs to the fill before it, since rep_ready rises only
    // after the request is taken.
    localparam int LOGGED_FILLS = 16;
    localparam int LOGGED_CHIPS = 512;

    bit                      chip_logging = 1'b0;
    int                      logged_transfers = 0;
    int                      stray_chips = 0;
    int                      logged_start [LOGGED_FILLS];
    int                      logged_length [LOGGED_FILLS];
    logic [LOGGED_CHIPS-1:0] logged_chips [LOGGED_FILLS];

    always @(posedge core_clk) begin
        if (chip_logging && core_rst_n === 1'b1) begin
            if (rep_valid === 1'b1 && rep_ready === 1'b1) begin
                if (logged_transfers == 0 || logged_transfers > LOGGED_FILLS) begin
                    stray_chips++;
                end else begin
                    int fill;
                    fill = logged_transfers - 1;
                    if (logged_length[fill] < LOGGED_CHIPS) begin
                        logged_chips[fill][logged_length[fill]] = rep_chip;
                    end
                    logged_length[fill]++;
                end
            end
            if (rep_req_valid === 1'b1 && rep_req_ready === 1'b1) begin
                if (logged_transfers < LOGGED_FILLS) begin
                    logged_start[logged_transfers] = int'(rep_req_start);
                    logged_length[logged_transfers] = 0;
                    logged_chips[logged_transfers] = '0;
                end
                logged_transfers++;
            end
        end
    end

    // search context
    int  stride = STRIDE_DEFAULT;
    int  control_value = 0;
    int  configured_weight = 8;
    int  start_sample = 0;
    int  first_boundary = 0;
    int  first_step = 0;
    int  confirm_first_period = 0;
    bit  content_check = 1'b1;
    bit  in_order = 1'b1;
    bit  late_allowed = 1'b0;
    bit  gap_active = 1'b0;
    bit  gap_modelled = 1'b0;
    int  gap_count = 0;
    int  stopped_rounds = 0;
    int  lost_confirm_steps = 0;
    bit  results_cleared = 1'b0;

    // received packets
    logic [63:0] received_beat0 [0:MAX_PACKETS-1];
    logic [63:0] received_beat1 [0:MAX_PACKETS-1];
    longint      received_present_ps [0:MAX_PACKETS-1];
    longint      received_shown_edge [0:MAX_PACKETS-1];
    longint      received_taken_edge [0:MAX_PACKETS-1];
    longint      received_due_edge [0:MAX_PACKETS-1];
    int          received_boundary [0:MAX_PACKETS-1];
    real         received_offset [0:MAX_PACKETS-1];
    int          received_count = 0;
    int          confirm_seen [0:15];
    int          received_by_step [int];
    real         offset_min = 1.0e9;
    real         offset_max = -1.0e9;
    real         offset_previous = 0.0;
    bit          offset_started = 1'b0;
    real         due_offset = 0.0;
    bit          due_offset_known = 1'b0;
    int          due_edges = 0;
    bit          due_edges_known = 1'b0;
    bit          timing_check = 1'b1;

    // A sample gap after a long contiguous run restarts the search as if START had been written
    // at the count after it. Step numbers go on, and the new round's steps take new boundaries.
    // A search can restart more than once, so every round keeps its first step and boundary.
    int          restart_step = -1;
    int          round_step [$];
    int          round_first_boundary [$];
    int          restart_count = 0;
    bit          restart_exact = 1'b1;
    int          contiguous_since = 0;

    function automatic int search_boundary(input int step);
        for (int r = round_step.size() - 1; r >= 0; r--) begin
            if (step >= round_step[r]) begin
                return round_first_boundary[r] + (step - round_step[r]) * stride;
            end
        end
        return first_boundary + (step - first_step) * stride;
    endfunction

    function automatic void start_round(input int step, input int boundary);
        round_step.push_back(step);
        round_first_boundary.push_back(boundary);
    endfunction

    // g is the count of the first sample written after the loss. Boundaries up to g + 1 of the
    // old round still take their steps. In a confirm dwell the caller gives the next step number.
    function automatic void note_sample_gap(input int gap, input int next_step = -1);
        if (search_active && gap - contiguous_since >= SNAPSHOT_SAMPLES) begin
            int base_step;
            int base_boundary;
            base_step = (round_step.size() > 0) ? round_step[$] : first_step;
            base_boundary = (round_step.size() > 0) ? round_first_boundary[$] : first_boundary;
            restart_step = next_step;
            if (next_step < 0) begin
                restart_step = base_step;
                if (gap + 1 >= base_boundary) begin
                    restart_step += (gap + 1 - base_boundary) / stride + 1;
                end
            end
            start_round(restart_step, ((gap + 1) / stride + 2) * stride);
            $display("sample gap at count %0d: the search restarts with step %0d at boundary %0d", gap,
                     restart_step, round_first_boundary[$]);
        end
        contiguous_since = gap;
    endfunction

    function automatic string describe(input logic [63:0] beat0);
        return $sformatf("step %0d window %0d bin %0d pass %0d lag %0d flags %b%b%b%b%b confirm %0d written %0d",
                         beat0[15:0], beat0[21:16], beat0[27:22], beat0[35:28], beat0[44:36],
                         beat0[BIT_RESTART], beat0[49], beat0[47], beat0[46], beat0[45], beat0[50],
                         beat0[51]);
    endfunction

    // Confirm slots: candidates in list order take the first free slot whose replica start for
    // their window stays within one primary period, with room for the code Doppler correction.
    int confirm_slot [0:15];

    function automatic int confirm_start_chip(input int window, input int slot);
        return (256 * window + (CONFIRM_STRIDE * slot - SNAPSHOT_SAMPLES) / 2 + E1_CODE_LENGTH)
               % E1_CODE_LENGTH;
    endfunction

    task automatic assign_confirm_slots();
        bit taken [0:CONFIRM_SLOTS-1];
        for (int slot = 0; slot < CONFIRM_SLOTS; slot++) begin
            taken[slot] = 1'b0;
        end
        for (int c = 0; c < 16; c++) begin
            int window;
            window = int'(candidate_memory[2*c][29:24]);
            confirm_slot[c] = -1;
            for (int slot = 0; slot < CONFIRM_SLOTS && confirm_slot[c] < 0; slot++) begin
                if (!taken[slot] && (code_length != E1_CODE_LENGTH
                                     || confirm_start_chip(window, slot) >= DRIFT_MARGIN
                                        && confirm_start_chip(window, slot) <= E1_START_LIMIT - DRIFT_MARGIN)) begin
                    confirm_slot[c] = slot;
                    taken[slot] = 1'b1;
                end
            end
            if (confirm_slot[c] < 0) begin
                fail($sformatf("no confirm slot left for candidate %0d in window %0d", c, window));
                confirm_slot[c] = c;
            end
        end
    endtask

    // Due edge of a boundary. A packet shown at that edge and taken there is on time, every
    // other one is late. The offset from the capture edge is learnt from the first packet of the
    // run, which cannot have waited.
    function automatic longint due_edge(input int boundary);
        return capture_edge[boundary - 1] + longint'(REPORT_LATENCY) + longint'(due_edges);
    endfunction

    function automatic void handle_packet(input logic [63:0] beat0, input logic [63:0] beat1,
                                          input longint present_ps, input longint shown_edge,
                                          input longint taken_edge);
        int          step;
        int          index;
        int          boundary;
        int          candidate;
        real         offset;
        logic [63:0] mask0;
        logic [63:0] mask1;
        bit          restart_expected;

        step = int'(beat0[15:0]);
        if (!search_active) begin
            fail($sformatf("packet while no search runs: %s", describe(beat0)));
            return;
        end
        if (received_count >= MAX_PACKETS) begin
            fail("too many packets");
            return;
        end
        index = received_count;
        received_count++;
        received_beat0[index] = beat0;
        received_beat1[index] = beat1;
        received_present_ps[index] = present_ps;
        received_shown_edge[index] = shown_edge;
        received_taken_edge[index] = taken_edge;
        received_due_edge[index] = -1;
        if (received_by_step.exists(step)) begin
            fail($sformatf("step %0d reported twice", step));
        end
        received_by_step[step] = index;

        // boundary of the step
        if (beat0[BIT_CONFIRM]) begin
            candidate = int'(beat0[55:52]);
            boundary = PERIOD_SAMPLES * (confirm_first_period + confirm_seen[candidate])
                       + CONFIRM_STRIDE * confirm_slot[candidate];
            confirm_seen[candidate]++;
        end else begin
            boundary = search_boundary(step);
        end
        received_boundary[index] = boundary;

        // restart bit on the first step of a restarted round only
        restart_expected = !beat0[BIT_CONFIRM] && step == restart_step;
        restart_count += int'(beat0[BIT_RESTART]);
        if (restart_exact && beat0[BIT_RESTART] != restart_expected) begin
            fail($sformatf("restart bit %0d, expected %0d: %s", beat0[BIT_RESTART], restart_expected,
                           describe(beat0)));
        end

        // content against the model
        if (content_check && !(gap_active && !gap_modelled && boundary > gap_count)) begin
            if (!expected_index.exists(step)) begin
                fail($sformatf("packet for a step the model does not have: %s", describe(beat0)));
            end else begin
                int expected;
                expected = expected_index[step];
                if (in_order && expected != index) begin
                    fail($sformatf("packet %0d is step %0d, the model's packet %0d is step %0d",
                                   index, step, index, report_memory[2*index][15:0]));
                end
                mask0 = ~(64'h1 << BIT_RESTART);
                mask1 = ~(64'h1 << BIT_LATE);
                if (late_allowed) begin
                    mask0 &= ~(64'h1 << BIT_OVERFLOW);
                end
                if ((beat0 & mask0) !== (report_memory[2*expected] & mask0)) begin
                    fail($sformatf("beat 0 differs from the model: got %s, expected %s",
                                   describe(beat0), describe(report_memory[2*expected])));
                end
                if ((beat1 & mask1) !== (report_memory[2*expected+1] & mask1)) begin
                    fail($sformatf("beat 1 of step %0d is %016h, expected %016h", step, beat1,
                                   report_memory[2*expected+1]));
                end
            end
        end

        // sample-gap flags around a sample-domain reset
        if (gap_active && boundary > gap_count) begin
            bit spans;
            spans = boundary - gap_count < SNAPSHOT_SAMPLES;
            if (beat0[BIT_SAMPLE_GAP] != spans) begin
                fail($sformatf("step %0d with boundary %0d, %0d samples after the gap, has sample gap %0d",
                               step, boundary, boundary - gap_count, beat0[BIT_SAMPLE_GAP]));
            end
            if (!spans && beat0[47:45] != 3'b000) begin
                fail($sformatf("step %0d after the gap is still flagged: %s", step, describe(beat0)));
            end
        end

        // report latency and the late bit
        if (!timing_check) begin
            return;
        end
        if (boundary < 1 || boundary > sample_count) begin
            fail($sformatf("step %0d reported before its boundary sample %0d was fed", step, boundary));
            received_offset[index] = 0.0;
            return;
        end
        offset = real'(present_ps - capture_ps[boundary - 1]) / core_period_ps() - REPORT_LATENCY;
        received_offset[index] = offset;
        if (!due_edges_known) begin
            due_edges = int'(shown_edge - capture_edge[boundary - 1]) - REPORT_LATENCY;
            due_edges_known = 1'b1;
            $display("due edge: L + %0d core edges after the capture of the boundary sample", due_edges);
        end
        received_due_edge[index] = due_edge(boundary);
        if (verbose) begin
            $display("packet %s boundary %0d offset %0.3f shown %0d taken %0d due %0d late %0d", describe(beat0),
                     boundary, offset, shown_edge, taken_edge, received_due_edge[index], beat1[BIT_LATE]);
        end
        if (capture_near_edge[boundary - 1]) begin
            if (shown_edge + 1 < received_due_edge[index]) begin
                fail($sformatf("step %0d shown at edge %0d, before its due edge %0d", step, shown_edge,
                               received_due_edge[index]));
            end
        end else begin
            bit late_expected;
            late_expected = taken_edge != received_due_edge[index];
            if (shown_edge < received_due_edge[index]) begin
                fail($sformatf("step %0d shown at edge %0d, before its due edge %0d", step, shown_edge,
                               received_due_edge[index]));
            end
            if (beat1[BIT_LATE] != late_expected) begin
                fail($sformatf("step %0d due at edge %0d, shown at %0d and taken at %0d, has late %0d",
                               step, received_due_edge[index], shown_edge, taken_edge, beat1[BIT_LATE]));
            end
        end
        if (shown_edge == received_due_edge[index] || capture_near_edge[boundary - 1]
            && shown_edge <= received_due_edge[index] + 1) begin
            if (offset < report_offset_min() || offset > report_offset_max()) begin
                fail($sformatf("step %0d left %0.3f cycles after L from its boundary sample, outside %0.3f..%0.3f",
                               step, offset, report_offset_min(), report_offset_max()));
            end
            if (offset_started && (offset - offset_previous > SPACING_TOLERANCE
                                   || offset_previous - offset > SPACING_TOLERANCE)) begin
                fail($sformatf("step %0d: packet spacing differs from the boundary spacing by %0.2f cycles",
                               step, offset - offset_previous));
            end
            offset_previous = offset;
            offset_started = 1'b1;
            if (!due_offset_known && offset >= report_offset_min() && offset <= report_offset_max()) begin
                due_offset = offset;
                due_offset_known = 1'b1;
            end
            if (offset < offset_min) begin
                offset_min = offset;
            end
            if (offset > offset_max) begin
                offset_max = offset;
            end
        end
        if (beat1[BIT_LATE] && !late_allowed) begin
            fail($sformatf("late flag with TREADY held high: %s", describe(beat0)));
        end
    endfunction

    always @(posedge core_clk) begin
        if (packet_strobe) begin
            handle_packet(packet_beat0, packet_beat1, packet_present_ps, packet_shown_edge,
                          packet_taken_edge);
        end
    end

    // search control
    task automatic clear_packets();
        received_count = 0;
        restart_count = 0;
        received_by_step.delete();
        for (int i = 0; i < 16; i++) begin
            confirm_seen[i] = 0;
        end
        offset_started = 1'b0;
    endtask

    function automatic int stored_stride(input logic [31:0] value);
        int even;
        even = int'(value[15:0]) & ~1;
        return (even < STRIDE_MIN) ? STRIDE_MIN : even;
    endfunction

    task automatic configure_from_case();
        control_value = 0;
        stride = STRIDE_DEFAULT;
        configured_weight = 8;
        for (int i = 0; i < write_total; i++) begin
            logic [7:0]  address;
            logic [31:0] data;
            address = write_list[i][39:32];
            data = write_list[i][31:0];
            if (address == ADDR_CONTROL) begin
                control_value = int'(data & ~(CONTROL_START | CONTROL_STOP));
                data = data & ~(CONTROL_START | CONTROL_STOP);
            end
            if (address == ADDR_STRIDE) begin
                stride = stored_stride(data);
            end
            if (address == ADDR_WEIGHT) begin
                configured_weight = int'(data[3:0]);
            end
            reg_write(address, data);
        end
    endtask

    // START when the count is c0, first boundary at (floor(c0/S) + 2)·S
    task automatic start_search();
        int phase;
        clear_packets();
        start_sample = sample_count;
        phase = start_sample % stride;
        if (phase < 4 || phase > stride - 4) begin
            fail($sformatf("START at count %0d is too close to a stride boundary", start_sample));
        end
        first_boundary = (start_sample / stride + 2) * stride;
        first_step = expected_first_step;
        restart_step = -1;
        round_step.delete();
        round_first_boundary.delete();
        assign_confirm_slots();
        confirm_first_period = (search_boundary(expected_last_search_step) + CONFIRM_GUARD
                                + PERIOD_SAMPLES - 1) / PERIOD_SAMPLES;
        search_active = 1'b1;
        requests_allowed = 1'b1;
        request_base = generator_requests;
        rises_base = generator_rises;
        fills_base = generator_fills;
        reg_write(ADDR_CONTROL, control_value | CONTROL_START);
    endtask

    // All packets of the case, or a failure once the last one is overdue.
    task automatic wait_for_packets(input int count);
        int     last_boundary;
        longint deadline;
        last_boundary = search_boundary(expected_last_search_step);
        if (confirm_total > 0 || report_memory[2*(packet_total-1)][BIT_CONFIRM]) begin
            last_boundary = PERIOD_SAMPLES * (confirm_first_period + 25);
        end
        while (received_count < count && sample_count < last_boundary) begin
            @(received_count or sample_count);
        end
        if (received_count >= count) begin
            return;
        end
        deadline = capture_ps[last_boundary - 1]
                   + longint'((REPORT_LATENCY + 4 * stride * 40) * core_period_ps());
        fork
            begin
                fork
                    wait_for_received(count);
                    wait_until_ps(deadline);
                join_any
                disable fork;
            end
        join
        if (received_count < count) begin
            fail($sformatf("only %0d of %0d packets arrived", received_count, count));
        end
    endtask

    // results
    task automatic check_surface();
        int mismatches;
        mismatches = 0;
        for (int i = 0; i < 1024; i++) begin
            logic [31:0] value;
            reg_write(ADDR_SURF_ADDR, i);
            reg_read(ADDR_SURF_DATA, value);
            if (value !== surface_memory[i]) begin
                mismatches++;
                if (mismatches <= 8) begin
                    fail($sformatf("surface slot %0d lag %0d is %0d, expected %0d", i / 512, i % 512,
                                   $signed(value), $signed(surface_memory[i])));
                end
            end
        end
        if (mismatches > 8) begin
            fail($sformatf("%0d surface words differ from the model", mismatches));
        end
    endtask

    // A restarted round whose first step has started leaves the list and the results empty.
    task automatic check_candidates();
        for (int c = 0; c < 16; c++) begin
            reg_expect(ADDR_CAND_BASE + 8'(2 * c), results_cleared ? 32'h0 : candidate_memory[2*c],
                       $sformatf("CAND_POS %0d", c));
            reg_expect(ADDR_CAND_BASE + 8'(2 * c + 1), results_cleared ? 32'h0 : candidate_memory[2*c+1],
                       $sformatf("CAND_POWER %0d", c));
        end
        if (confirm_total > 0) begin
            for (int c = 0; c < 16; c++) begin
                reg_expect(ADDR_CONFIRM_BASE + 8'(c), results_cleared ? 32'h0 : confirm_memory[c],
                           $sformatf("CONFIRM %0d", c));
            end
        end
    endtask

    task automatic check_counters();
        int overruns;
        int flagged;
        overruns = 0;
        flagged = 0;
        for (int i = 0; i < packet_total; i++) begin
            overruns += int'(report_memory[2*i][BIT_OVERRUN]);
            flagged += int'(report_memory[2*i][BIT_REPLICA_LATE] | report_memory[2*i][BIT_SAMPLE_GAP]);
        end
        reg_expect(ADDR_STATUS, (stopped_rounds > 0 ? 32'h0 : 32'h2)
                                | (results_cleared ? 32'h0 : 32'(candidate_total) << 4), "STATUS after the search");
        reg_expect(ADDR_STEP_COUNT, 32'(packet_total), "STEP_COUNT");
        reg_expect(ADDR_OVERRUN_COUNT, 32'(overruns), "OVERRUN_COUNT");
        reg_expect(ADDR_FLAGGED_COUNT, 32'(flagged), "FLAGGED_COUNT");
        if (!late_allowed) begin
            reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
        end
    endtask

    // Request j belongs to the j-th step of the search and starts at (256·w + a/2) mod length.
    // The model's list, where the case has one, is compared in request order as well.
    task automatic check_replica_requests();
        int steps;
        int requests;
        int unused;
        int skipped_before_round;
        steps = 0;
        requests = generator_requests - request_base;

        // A restart may leave the request of the old round's next step unused, ahead of the new
        // round's requests. A stopped round leaves the request of the step after its last one,
        // which comes after every request that a step used.
        unused = requests - received_count;
        if (unused < 0 || unused > int'(restart_step >= 0) + stopped_rounds) begin
            fail($sformatf("%0d replica requests for %0d steps", requests, received_count));
            unused = 0;
        end
        skipped_before_round = (unused > stopped_rounds) ? unused - stopped_rounds : 0;
        for (int i = 0; i < received_count; i++) begin
            int step;
            int request;
            int window;
            int snapshot_start;
            int expected;
            int start;
            step = int'(received_beat0[i][15:0]);
            request = request_base + step - first_step;
            if (restart_step >= 0 && step >= restart_step) begin
                request += skipped_before_round;
            end
            window = int'(received_beat0[i][21:16]);
            snapshot_start = received_boundary[i] - SNAPSHOT_SAMPLES;
            expected = (256 * window + snapshot_start / 2) % code_length;
            if (expected < 0) begin
                expected += code_length;
            end
            steps++;
            if (request < 0 || request >= 4096 || request >= generator_requests) begin
                fail($sformatf("no replica request for step %0d", step));
                continue;
            end
            start = u_code_generator.request_start[request];
            if (start != expected && !(received_beat0[i][BIT_CONFIRM] && replica_start_total > 0)) begin
                fail($sformatf("replica for step %0d starts at chip %0d, expected %0d", step, start, expected));
            end

            // a confirm replica must not cross the end of the E1 primary code
            if (received_beat0[i][BIT_CONFIRM] && code_length == E1_CODE_LENGTH && start > E1_START_LIMIT) begin
                fail($sformatf("confirm step %0d of candidate %0d requests chip %0d, beyond %0d", step,
                               received_beat0[i][55:52], start, E1_START_LIMIT));
            end
        end
        if (replica_start_total > 0) begin
            int mismatches;
            mismatches = 0;
            if (requests != replica_start_total) begin
                fail($sformatf("%0d replica requests, the model lists %0d", requests, replica_start_total));
            end
            for (int j = 0; j < requests && j < replica_start_total && request_base + j < 4096; j++) begin
                if (u_code_generator.request_start[request_base + j] != int'(replica_start_memory[j])) begin
                    mismatches++;
                    if (mismatches <= 8) begin
                        fail($sformatf("replica request %0d starts at chip %0d, the model's at %0d", j,
                                       u_code_generator.request_start[request_base + j], replica_start_memory[j]));
                    end
                end
            end
            if (mismatches > 8) begin
                fail($sformatf("%0d replica requests differ from the model", mismatches));
            end
        end
        $display("replica: %0d requests for %0d steps, %0d transfers, %0d fills", generator_rises - rises_base,
                 steps, requests, generator_fills - fills_base);
        check_transfers();
    endtask

    // One transfer and one 256-chip fill for every request raised at the port
    task automatic check_transfers();
        int requests;
        requests = generator_requests - request_base;
        if (generator_rises - rises_base != requests) begin
            fail($sformatf("%0d rises of rep_req_valid gave %0d transfers", generator_rises - rises_base, requests));
        end
        if (generator_fills - fills_base != requests) begin
            fail($sformatf("%0d fills for %0d replica transfers", generator_fills - fills_base, requests));
        end
    endtask

    task automatic report_latency_summary();
        if (offset_started) begin
            $display("report latency: %0d packets left L + %0.3f to L + %0.3f cycles after their boundary sample's port edge",
                     received_count, offset_min, offset_max);
        end
    endtask

    // Before START nothing depends on the sample rate, so we feed four times faster up to shortly
    // before c_start to save simulation time.
    localparam int PREFILL_SPACING = 2;

    task automatic prefill();
        feed_spacing = PREFILL_SPACING;
        wait_for_samples(start_count - 32);
        feed_spacing = SAMPLE_SPACING;
        wait_for_samples(start_count);
    endtask

    // The withheld replica arrives only once its step has started, so that step runs replica late.
    task automatic release_withheld_replica();
        withheld_release = 1'b0;
        if (withheld_step >= 0) begin
            wait_after_sample(search_boundary(withheld_step), 200.0);
            withheld_release = 1'b1;
        end
    endtask

    // one search of the case, compared with the model
    task automatic run_case_search(input bit surface = 1'b1);
        configure_from_case();
        prefill();
        start_search();
        finish_case_search(surface);
    endtask

    task automatic finish_case_search(input bit surface);
        fork
            release_withheld_replica();
        join_none
        wait_for_packets(packet_total);
        if (surface) begin
            check_surface();
        end
        check_candidates();
        check_counters();
        check_replica_requests();
        report_latency_summary();
    endtask

    task automatic power_on_reset(input bit feed = 1'b1);
        core_rst_n = 1'b0;
        sample_reset = 1'b1;
        reg_rst_n = 1'b0;
        rpt_tready = 1'b1;
        repeat (4) @(posedge smp_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        sample_reset = 1'b0;
        @(posedge smp_rst_n);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_checks = 1'b1;
        repeat (8) @(posedge smp_clk);
        feed_enable = feed;
    endtask

    // workload: throughput through the SURF_DATA wait
    longint poll_ack_ps [$];
    longint poll_duration_ps [$];
    bit     polling = 1'b0;
    bit     polling_done = 1'b0;

    task automatic poll_surface();
        logic [31:0] value;
        reg_write(ADDR_SURF_ADDR, 32'h0);
        while (polling) begin
            reg_read(ADDR_SURF_DATA, value);
            poll_ack_ps.push_back(now_ps());
            poll_duration_ps.push_back(access_duration_ps);
        end
        polling_done = 1'b1;
    endtask

    // STEP_CYCLES_MAX gives the figure, and we bound it from outside as well. The time reference
    // is the packet's first beat less L. A step ends before the acknowledge of the SURF_DATA read
    // that had to wait for its combine pass, but no more than one plain read time before it.
    task automatic report_step_cycles();
        logic [31:0] register_value;
        longint      shortest;
        real         upper_bound;
        real         lower_bound;
        int          measured;
        shortest = 64'h7fffffffffffffff;
        foreach (poll_duration_ps[i]) begin
            if (poll_duration_ps[i] < shortest) begin
                shortest = poll_duration_ps[i];
            end
        end
        upper_bound = 0.0;
        lower_bound = 0.0;
        measured = 0;
        for (int p = 0; p < received_count; p++) begin
            longint reference_ps;
            if (received_beat0[p][47:45] != 3'b000 || received_beat1[p][BIT_LATE]) begin
                continue;
            end
            reference_ps = received_present_ps[p] - longint'(REPORT_LATENCY * core_period_ps());
            foreach (poll_ack_ps[i]) begin
                if (poll_ack_ps[i] > reference_ps && poll_ack_ps[i] <= received_present_ps[p]
                    && poll_duration_ps[i] > 2 * shortest) begin
                    real upper;
                    real lower;
                    upper = real'(poll_ack_ps[i] - reference_ps) / core_period_ps();
                    lower = real'(poll_ack_ps[i] - shortest - reference_ps) / core_period_ps();
                    if (upper > upper_bound) begin
                        upper_bound = upper;
                    end
                    if (lower > lower_bound) begin
                        lower_bound = lower;
                    end
                    measured++;
                    break;
                end
            end
        end

        reg_read(ADDR_STEP_CYCLES_MAX, register_value);
        $display("FIGURE step_cycles %0d", register_value[15:0]);
        if (measured != received_count) begin
            fail($sformatf("only %0d of %0d steps showed a SURF_DATA read waiting for the combine pass",
                           measured, received_count));
            return;
        end
        $display("longest step seen from the ports: %0d to %0d cycles, STEP_CYCLES_MAX %0d",
                 $rtoi(lower_bound), $rtoi(upper_bound + 0.999), register_value[15:0]);
        if (real'(register_value[15:0]) < lower_bound - SPACING_TOLERANCE
            || real'(register_value[15:0]) > upper_bound + SPACING_TOLERANCE) begin
            fail($sformatf("STEP_CYCLES_MAX %0d lies outside the %0.1f to %0.1f cycles seen from the ports",
                           register_value[15:0], lower_bound, upper_bound));
        end
    endtask

    // Later writes take effect at the next START, so these must not change the search.
    task automatic rewrite_configuration();
        reg_write(ADDR_STRIDE, 32'd400);
        reg_write(ADDR_PASSES, 32'd2);
        reg_write(ADDR_WEIGHT, 32'd12);
        reg_write(ADDR_WINDOW_FIRST, 32'd5);
        reg_write(ADDR_WINDOW_COUNT, 32'd3);
        reg_write(ADDR_DOPPLER_BASE, 32'h12345678);
        reg_write(ADDR_DOPPLER_STEP, 32'h00abcdef);
        reg_write(ADDR_BIN_COUNT, 32'd6);
        reg_write(ADDR_CONTROL, (32'(control_value) ^ (CONTROL_CONFIRM | CONTROL_SYSTEM)) | CONTROL_START);
        reg_expect(ADDR_STRIDE, 32'd400, "STRIDE written during the search");
        reg_expect(ADDR_BIN_COUNT, 32'd6, "BIN_COUNT written during the search");
        reg_expect(ADDR_CONTROL, 32'(control_value) ^ (CONTROL_CONFIRM | CONTROL_SYSTEM),
                   "CONTROL after START during the search");
    endtask

    task automatic test_workload();
        case_name = (case_name == "") ? "workload" : case_name;
        load_case();
        power_on_reset();
        configure_from_case();
        wait_for_samples(start_count);
        start_search();
        rewrite_configuration();
        polling = 1'b1;
        fork
            poll_surface();
        join_none
        wait_for_packets(packet_total);
        polling = 1'b0;
        wait (polling_done);
        report_step_cycles();
        check_surface();
        check_candidates();
        check_counters();
        check_replica_requests();
        report_latency_summary();
    endtask

    // TREADY patterns
    int     random_state = 1;
    longint tready_low_start [$];
    longint tready_low_end [$];
    bit     tready_low = 1'b0;

    function automatic int next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >>> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    task automatic drive_tready(input bit value);
        rpt_tready = value;
        if (!value && !tready_low) begin
            tready_low_start.push_back(now_ps());
            tready_low = 1'b1;
        end else if (value && tready_low) begin
            tready_low_end.push_back(now_ps());
            tready_low = 1'b0;
        end
    endtask

    // due time of the search step with index i, from the first on-time packet's offset
    function automatic longint due_ps(input int i);
        real offset;
        offset = due_offset_known ? due_offset : 0.5 * (report_offset_min() + report_offset_max());
        return capture_ps[first_boundary + i * stride - 1]
               + longint'((REPORT_LATENCY + offset) * core_period_ps());
    endfunction

    task automatic wait_due(input int i, input int cycles);
        wait_for_samples(first_boundary + i * stride);
        wait_until_ps(due_ps(i) + longint'(cycles * core_period_ps()));
    endtask

    // Drive TREADY every cycle (0 low, 1 high, 2 random) until the given number of cycles after
    // the due slot of search step i.
    task automatic drive_tready_until(input int mode, input int i, input int cycles);
        int boundary;
        boundary = first_boundary + i * stride;
        forever begin
            @(negedge core_clk);
            drive_tready(mode == 2 ? next_random() % 2 == 0 : mode == 1);
            if (sample_count >= boundary
                && now_ps() >= due_ps(i) + longint'(cycles * core_period_ps())) begin
                break;
            end
        end
        if (verbose) begin
            $display("%0.3f ns: TREADY mode %0d ends, %0d cycles after step %0d is due", $realtime,
                     mode, cycles, i);
        end
    endtask

    // Steps 2 to 8 meet TREADY low: 2 waits in the output register, 3 to 6 fill the queue and 7
    // and 8 are dropped. Two shorter stalls follow, each with one packet waiting and one queued.
    // The three stalls end 4, 3 and 2 cycles before a due slot. A queued packet that starts too
    // late delays the due packet only when TREADY rises exactly 3 cycles before, and our due
    // estimate is good to about one cycle, so one of the three hits that case.
    task automatic tready_schedule();
        while (received_count < 1) begin
            @(negedge core_clk);
            drive_tready(next_random() % 2 == 0);
        end
        drive_tready_until(2, 1, 200);
        drive_tready_until(0, 9, -4);
        drive_tready_until(1, 9, 200);
        drive_tready_until(0, 12, -3);
        drive_tready_until(1, 12, 200);
        drive_tready_until(0, 15, -2);
        drive_tready_until(2, 15, 200);
        drive_tready_until(1, packet_total - 1, -20);
        drive_tready_until(0, packet_total - 1, HELD_DUE_CYCLES);
        @(negedge core_clk);
        drive_tready(1'b1);
    endtask

    // The last step is due while TREADY is low with an empty queue. Its beat 0 waits in the
    // output register and is taken when TREADY rises, so the packet is late.
    localparam int HELD_DUE_CYCLES = 300;

    task automatic check_held_due_packet();
        int step;
        int p;
        step = int'(report_memory[2*(packet_total-1)][15:0]);
        if (!received_by_step.exists(step)) begin
            fail($sformatf("step %0d, held at its due slot, never left", step));
            return;
        end
        p = received_by_step[step];
        $display("held due slot: step %0d shown at edge %0d, due %0d, taken %0d, late %0d", step,
                 received_shown_edge[p], received_due_edge[p], received_taken_edge[p],
                 received_beat1[p][BIT_LATE]);
        if (received_shown_edge[p] != received_due_edge[p]
            || received_taken_edge[p] - received_shown_edge[p] < HELD_DUE_CYCLES - 10
            || !received_beat1[p][BIT_LATE]) begin
            fail($sformatf("step %0d held at its due slot: shown at edge %0d (due %0d), taken at %0d, late %0d",
                           step, received_shown_edge[p], received_due_edge[p], received_taken_edge[p],
                           received_beat1[p][BIT_LATE]));
        end
    endtask

    // Queue rules as seen from outside. A late packet starts early enough to clear the next due
    // slot, a dropped step found four older packets still waiting, the overflow bit marks the
    // first packet loaded after a drop, and every step due while TREADY was high left on time.
    task automatic check_queue_rules();
        int     dropped;
        longint previous_present;
        dropped = 0;
        for (int i = 0; i < packet_total; i++) begin
            int     step;
            longint due;
            bit     high;
            step = int'(report_memory[2*i][15:0]);
            due = due_ps(step - first_step);

            high = 1'b1;
            foreach (tready_low_start[k]) begin
                longint low_end;
                low_end = (k < tready_low_end.size()) ? tready_low_end[k] : 64'h7fffffffffffffff;
                if (tready_low_start[k] <= due + longint'(2.0 * core_period_ps())
                    && low_end >= due - longint'(4.0 * core_period_ps())) begin
                    high = 1'b0;
                end
            end

            if (!received_by_step.exists(step)) begin
                int waiting;
                dropped++;
                if (high) begin
                    fail($sformatf("step %0d was due while TREADY was high but never left", step));
                end
                waiting = 0;
                for (int p = 0; p < received_count; p++) begin
                    if (int'(received_beat0[p][15:0]) < step && received_present_ps[p] > due) begin
                        waiting++;
                    end
                end
                if (waiting < 4) begin
                    fail($sformatf("step %0d was dropped with only %0d older packets waiting", step, waiting));
                end
            end else begin
                int p;
                p = received_by_step[step];
                if (high && received_beat1[p][BIT_LATE]) begin
                    fail($sformatf("step %0d was due while TREADY was high but left late", step));
                end
                if (received_shown_edge[p] > received_due_edge[p]) begin
                    longint next_due;
                    next_due = 64'h7fffffffffffffff;
                    for (int j = 0; j <= packet_total && first_boundary + j * stride <= sample_count; j++) begin
                        longint slot;
                        slot = due_ps(j);
                        if (slot > received_present_ps[p] - longint'(0.5 * core_period_ps()) && slot < next_due) begin
                            next_due = slot;
                        end
                    end
                    if (received_present_ps[p] > next_due - longint'(core_period_ps())) begin
                        fail($sformatf("queued step %0d started too close to the next due slot", step));
                    end
                end
            end
        end

        // overflow bit: a drop since the previous packet was loaded
        previous_present = 0;
        for (int p = 0; p < received_count; p++) begin
            bit drop_between;
            drop_between = 1'b0;
            for (int i = 0; i < packet_total; i++) begin
                int step;
                step = int'(report_memory[2*i][15:0]);
                if (!received_by_step.exists(step)) begin
                    longint due;
                    due = due_ps(step - first_step);
                    if (due > previous_present && due < received_present_ps[p]) begin
                        drop_between = 1'b1;
                    end
                end
            end
            if (received_beat0[p][BIT_OVERFLOW] != drop_between) begin
                fail($sformatf("step %0d has queue overflow %0d, expected %0d", received_beat0[p][15:0],
                               received_beat0[p][BIT_OVERFLOW], drop_between));
            end
            previous_present = received_present_ps[p];
        end

        $display("queue: %0d packets sent, %0d dropped, %0d late", received_count, dropped,
                 count_late());
        reg_expect(ADDR_DROP_COUNT, 32'(drops_before_start + dropped), "DROP_COUNT after the search");
        if (dropped == 0) begin
            fail("the TREADY stall dropped no packet");
        end
    endtask

    function automatic int count_late();
        int late;
        late = 0;
        for (int p = 0; p < received_count; p++) begin
            late += int'(received_beat1[p][BIT_LATE]);
        end
        return late;
    endfunction

    // DROP_COUNT counts drops since the core reset, and a packet still waiting in the queue is
    // not dropped. We read it while the first stall still holds steps in the output register and
    // the queue. TREADY has been low since before the first of them was due, so of the n steps
    // due since then one waits in the output register, four wait in the queue and the rest are
    // dropped.
    int drops_before_start = 0;

    task automatic check_drops_during_stall(input int step);
        logic [31:0] value;
        longint      stall_start;
        int          due_in_stall;
        wait_due(step, 200);
        if (!tready_low) begin
            fail($sformatf("TREADY is not low 200 cycles after step %0d is due", step));
            return;
        end
        stall_start = tready_low_start[tready_low_start.size() - 1];
        due_in_stall = 0;
        for (int i = 0; i <= step; i++) begin
            if (due_ps(i) > stall_start) begin
                due_in_stall++;
            end
        end
        reg_read(ADDR_DROP_COUNT, value);
        if (!tready_low) begin
            fail("TREADY rose during the DROP_COUNT read in the stall");
        end
        $display("stall: %0d steps due since TREADY fell, DROP_COUNT %0d", due_in_stall, value);
        if (due_in_stall < 6 || value !== 32'(drops_before_start + due_in_stall - 5)) begin
            fail($sformatf("DROP_COUNT reads %0d with %0d steps due in the stall, expected %0d",
                           value, due_in_stall, drops_before_start + due_in_stall - 5));
        end
    endtask

    // START does not clear DROP_COUNT and a core reset does.
    task automatic check_drops_after_search();
        logic [31:0] value;
        reg_read(ADDR_DROP_COUNT, value);
        requests_allowed = 1'b1;
        reg_write(ADDR_CONTROL, CONTROL_START);
        reg_expect(ADDR_DROP_COUNT, value, "DROP_COUNT after START");
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        reg_expect(ADDR_DROP_COUNT, value, "DROP_COUNT after STOP");
        repeat (100) @(posedge core_clk);
        search_active = 1'b0;
        requests_allowed = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a core reset");
    endtask

    task automatic test_tready();
        case_name = (case_name == "") ? "flagged_first" : case_name;
        load_case();
        random_state = (seed == 0) ? 32'h1234567 : seed;
        if (packet_total < 16) begin
            fail($sformatf("case %s has %0d steps, the TREADY schedule needs 16", case_name, packet_total));
            finish_run();
        end
        power_on_reset();
        configure_from_case();
        prefill();
        late_allowed = 1'b1;
        in_order = 1'b0;
        reg_read(ADDR_DROP_COUNT, drops_before_start);
        start_search();
        fork
            tready_schedule();
            release_withheld_replica();
        join_none
        check_drops_during_stall(8);
        wait_for_packets_or_drops();
        check_queue_rules();
        check_held_due_packet();
        check_candidates();
        report_latency_summary();
        check_drops_after_search();
    endtask

    // with drops, the search is over once the last step's due slot has passed
    task automatic wait_for_packets_or_drops();
        wait_due(packet_total - 1, 200);
        while (rpt_tvalid === 1'b1) begin
            @(posedge core_clk);
        end
        repeat (40) @(posedge core_clk);
    endtask

    // resets, each alone in mid-traffic
    task automatic align_after_slot(input real smp_cycles);
        @(slot_captured);
        #(smp_cycles * SMP_PERIOD_NS);
    endtask

    task automatic register_reset_during_access();
        logic [31:0] value;
        int          probe;
        probe = (configured_weight == 11) ? 9 : 11;

        // The reset falls 3 ns after the port has taken the write, long before the write could
        // reach the core, so the write must be abandoned.
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = ADDR_WEIGHT;
        reg_wdata = 32'(probe);
        @(posedge reg_clk);
        #3.0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;

        // access in the first cycle after the reset
        register_access(1'b0, ADDR_WEIGHT, 32'h0, value, 1'b1);
        if (value !== 32'(configured_weight)) begin
            fail($sformatf("WEIGHT reads %0d after the register-domain reset, expected %0d (write abandoned)",
                           value, configured_weight));
        end
        repeat (20) @(posedge reg_clk);
        reg_expect(ADDR_WEIGHT, 32'(configured_weight), "WEIGHT after the abandoned write");
        reg_expect(ADDR_ID, ID_VALUE, "ID after the register-domain reset");
    endtask

    // The feeder applies the reset at the next falling edge of smp_clk and offers a sample in each
    // of the first two cycles after the release, and the port must take neither.
    task automatic sample_reset_in_flow();
        align_after_slot(4.25);
        lose_sample_slots(10, 0.5);
    endtask

    // smp_rst_n falls at the given fraction of a core cycle after a core_clk edge, so that the
    // crossing into the core sees it at every phase over a run. It is kept clear of smp_clk
    // rising edges, and rises at a falling edge, with two samples offered right after it that the
    // port must not take.
    task automatic assert_sample_reset(input real core_fraction);
        @(posedge core_clk);
        #(core_fraction * core_period_ns);
        while (smp_edge_near(0.5)) begin
            #(0.25 * core_period_ns);
        end
        smp_rst_n = 1'b0;
        sample_reset = 1'b1;
        feed_uncounted = 1'b1;
        drive_counted = 1'b0;
    endtask

    function automatic bit smp_edge_near(input real margin_ns);
        real phase;
        phase = $realtime - 7.9 - SMP_PERIOD_NS / 2.0;
        phase = phase - SMP_PERIOD_NS * $floor(phase / SMP_PERIOD_NS);
        return phase < margin_ns || phase > SMP_PERIOD_NS - margin_ns;
    endfunction

    task automatic lose_sample_slots(input int slots, input real core_fraction, input int next_step = -1);
        assert_sample_reset(core_fraction);
        gap_count = sample_count;
        gap_active = 1'b1;
        note_sample_gap(sample_count, next_step);
        repeat (slots) @(slot_captured);
        #(0.25 * SMP_PERIOD_NS);
        release_offers = 2;
        sample_reset = 1'b0;
        feed_uncounted = 1'b0;
        $display("sample-domain reset: gap after sample %0d", gap_count);
    endtask

    bit pending_done = 1'b0;

    task automatic core_reset_pulse(input bit pending_write);
        logic [31:0] value;
        align_after_slot(3.25);
        if (pending_write) begin
            pending_done = 1'b0;
            @(negedge reg_clk);
            fork
                begin
                    register_access(1'b1, ADDR_WEIGHT, 32'd10, value, 1'b1);
                    pending_done = 1'b1;
                end
            join_none
        end
        @(negedge core_clk);
        core_rst_n = 1'b0;
        search_active = 1'b0;
        requests_allowed = 1'b0;
        feed_uncounted = 1'b1;
        sample_count = 0;
        data_index = 0;
        contiguous_since = 0;
        repeat (30) @(posedge core_clk);
        if (reg_ack === 1'b1) begin
            fail("reg_ack high during the core reset");
        end
        align_after_slot(1.25);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        feed_uncounted = 1'b0;
    endtask

    task automatic check_defaults(input string when);
        reg_expect(ADDR_ID, ID_VALUE, {"ID ", when});
        reg_expect(ADDR_CONTROL, 32'h0, {"CONTROL ", when});
        reg_expect(ADDR_STATUS, 32'h0, {"STATUS ", when});
        reg_expect(ADDR_STRIDE, 32'd314, {"STRIDE ", when});
        reg_expect(ADDR_PASSES, 32'd4, {"PASSES ", when});
        reg_expect(ADDR_WINDOW_FIRST, 32'd0, {"WINDOW_FIRST ", when});
        reg_expect(ADDR_WINDOW_COUNT, 32'd1, {"WINDOW_COUNT ", when});
        reg_expect(ADDR_DOPPLER_BASE, 32'd0, {"DOPPLER_BASE ", when});
        reg_expect(ADDR_DOPPLER_STEP, 32'd0, {"DOPPLER_STEP ", when});
        reg_expect(ADDR_BIN_COUNT, 32'd2, {"BIN_COUNT ", when});
        reg_expect(ADDR_STEP_COUNT, 32'd0, {"STEP_COUNT ", when});
        reg_expect(ADDR_DROP_COUNT, 32'd0, {"DROP_COUNT ", when});
        reg_expect(ADDR_OVERRUN_COUNT, 32'd0, {"OVERRUN_COUNT ", when});
        reg_expect(ADDR_FLAGGED_COUNT, 32'd0, {"FLAGGED_COUNT ", when});
        reg_expect(ADDR_STEP_CYCLES_MAX, 32'd0, {"STEP_CYCLES_MAX ", when});
        for (int c = 0; c < 16; c++) begin
            reg_expect(ADDR_CAND_BASE + 8'(2 * c), 32'h0, $sformatf("CAND_POS %0d %s", c, when));
            reg_expect(ADDR_CAND_BASE + 8'(2 * c + 1), 32'h0, $sformatf("CAND_POWER %0d %s", c, when));
            reg_expect(ADDR_CONFIRM_BASE + 8'(c), 32'h0, $sformatf("CONFIRM %0d %s", c, when));
        end
    endtask

    task automatic test_resets();
        logic [31:0] value;
        case_name = (case_name == "") ? "workload" : case_name;
        load_case();
        watchdog_ns = watchdog_ns * 2.0 + real'(start_count) * SAMPLE_SPACING * SMP_PERIOD_NS;
        power_on_reset();
        configure_from_case();
        wait_for_samples(start_count);
        start_search();

        // register-domain reset in the middle of step 1
        wait_after_sample(search_boundary(first_step + 1), 5000.0);
        register_reset_during_access();
        register_reset_sweep(REGISTER_RESET_POINTS);

        // sample-domain reset in the middle of step 2
        wait_after_sample(search_boundary(first_step + 2), 5000.0);
        sample_reset_in_flow();
        wait_after_sample(gap_count + SNAPSHOT_SAMPLES + stride, REPORT_LATENCY + 200.0);
        if (received_count < 6) begin
            fail($sformatf("only %0d packets before the core reset", received_count));
        end
        begin
            bit clean_after_gap;
            clean_after_gap = 1'b0;
            for (int p = 0; p < received_count; p++) begin
                if (received_boundary[p] - gap_count >= SNAPSHOT_SAMPLES) begin
                    clean_after_gap = 1'b1;
                end
            end
            if (!clean_after_gap) begin
                fail("no step after the sample gap was reported");
            end
        end
        if (restart_step < 0 || restart_count != 1) begin
            fail($sformatf("%0d packets carry the restart bit after one sample gap", restart_count));
        end

        // core reset in the middle of a step, with a write pending
        wait_after_sample(search_boundary(int'(received_beat0[received_count-1][15:0]) + 1), 5000.0);
        gap_active = 1'b0;
        core_reset_pulse(1'b1);
        wait (pending_done);
        reg_expect(ADDR_WEIGHT, 32'd10, "WEIGHT written while the core was in reset");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after the core reset");
        reg_expect(ADDR_STRIDE, 32'd314, "STRIDE after the core reset");

        // core reset after a START write, which must not be replayed
        requests_allowed = 1'b1;
        reg_write(ADDR_CONTROL, CONTROL_START);
        reg_expect(ADDR_STATUS, 32'h5, "STATUS after START at the defaults");
        repeat (200) @(posedge core_clk);
        core_reset_pulse(1'b0);
        register_access(1'b0, ADDR_STATUS, 32'h0, value, 1'b1);
        if (value !== 32'h0) begin
            fail($sformatf("STATUS reads 0x%08h in the first access after the core reset (START replayed?)", value));
        end
        repeat (400) @(posedge reg_clk);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS well after the core reset");
        check_defaults("after the second core reset");

        // Whole case from the core reset, which also shows that no stale sample was written. The
        // sample resets before START must neither take nor lose a sample.
        content_check = 1'b1;
        configure_from_case();
        prefill_through_sample_resets(SAMPLE_RESET_POINTS);
        start_search();
        finish_case_search(1'b0);
    endtask

    // reg_rst_n at many points of a DOPPLER_BASE write, and at another core_clk phase each time
    localparam int REGISTER_RESET_POINTS = 24;
    localparam int SAMPLE_RESET_POINTS = 8;

    function automatic real phase_fraction(input int point);
        real fraction;
        fraction = 0.137 + 0.381 * point;
        return fraction - $floor(fraction);
    endfunction

    function automatic bit reg_edge_near(input real margin_ns);
        real phase;
        phase = $realtime - 4.6 - REG_PERIOD_NS / 2.0;
        phase = phase - REG_PERIOD_NS * $floor(phase / REG_PERIOD_NS);
        return phase < margin_ns || phase > REG_PERIOD_NS - margin_ns;
    endfunction

    task automatic register_reset_sweep(input int points);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        int          performed;
        reg_read(ADDR_DOPPLER_BASE, old_value);
        performed = 0;
        for (int point = 0; point < points; point++) begin
            int acknowledged;
            new_value = ~old_value ^ (32'h00010001 << (point % 16));
            acknowledged = ack_rises;
            @(negedge reg_clk);
            reg_req = 1'b1;
            reg_we = 1'b1;
            reg_addr = ADDR_DOPPLER_BASE;
            reg_wdata = new_value;

            // from the request to the reset: up to seven reg_clk cycles, past the acknowledge
            #(7.0 * REG_PERIOD_NS * point / points);
            @(posedge core_clk);
            #(phase_fraction(point) * core_period_ns);
            while (reg_edge_near(0.5)) begin
                #(0.25 * core_period_ns);
            end
            reg_rst_n = 1'b0;
            acknowledged = ack_rises - acknowledged;
            reg_req = 1'b0;
            reg_we = 1'b0;
            repeat (2) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;

            // in full or not at all, and an acknowledged write in full
            register_access(1'b0, ADDR_DOPPLER_BASE, 32'h0, value, 1'b1);
            if (value !== old_value && value !== new_value) begin
                fail($sformatf("DOPPLER_BASE reads %08h after a reset in its write of %08h over %08h",
                               value, new_value, old_value));
            end
            if (acknowledged > 0 && value !== new_value) begin
                fail($sformatf("acknowledged write of %08h is not in DOPPLER_BASE (%08h)", new_value, value));
            end

            // no replay later
            repeat (30) @(posedge reg_clk);
            reg_expect(ADDR_DOPPLER_BASE, value, "DOPPLER_BASE some time after a register-domain reset");
            performed += int'(value === new_value);
            old_value = value;
        end
        $display("register-domain resets: %0d of %0d interrupted writes performed", performed, points);
        if (performed == 0 || performed == points) begin
            fail("the register-domain resets did not straddle the point where a write is taken");
        end
    endtask

    // smp_rst_n between samples at several core_clk phases, all before the first snapshot
    task automatic prefill_through_sample_resets(input int points);
        feed_spacing = SAMPLE_SPACING;
        for (int point = 0; point < points; point++) begin
            wait_for_samples(sample_count + 6);
            #(2.25 * SMP_PERIOD_NS);
            lose_sample_slots(2, phase_fraction(point));
        end
        gap_active = 1'b0;
        if (sample_count + SNAPSHOT_SAMPLES > (start_count / stride + 2) * stride - stride) begin
            fail("the sample resets come too late for a clean first snapshot");
        end
        prefill();
    endtask

    // restart after a sample gap
    task automatic test_restart();
        int gap;
        int lost;
        case_name = (case_name == "") ? "restart" : case_name;
        load_case();
        gap = int'(params[8]);
        lost = int'(params[9]);
        if (gap == 0 || lost == 0) begin
            fail($sformatf("case %s has no sample gap", case_name));
            finish_run();
        end
        watchdog_ns = watchdog_ns + 4.0e6;
        power_on_reset();
        configure_from_case();
        prefill();
        start_search();

        // every sample below the gap is written before smp_rst_n takes the next slots
        wait_for_samples(gap);
        #(4.25 * SMP_PERIOD_NS);
        gap_modelled = 1'b1;
        lose_sample_slots(lost, 0.6);
        if (restart_step < 0) begin
            fail("the sample gap comes too early to restart the search");
        end
        finish_case_search(1'b1);
        if (restart_count != 1) begin
            fail($sformatf("%0d packets carry the restart bit after one sample gap", restart_count));
        end
        gap_active = 1'b0;
        gap_modelled = 1'b0;
        check_list_through_restarts();
        restart_after_overflow();
    endtask

    // Samples in every smp_clk cycle while the first step reads the ring overflow the FIFO. The
    // bench cannot tell how many were lost, so the boundaries, timing and content are not known
    // after that, and only the round structure is checked.
    task automatic restart_after_overflow();
        logic [31:0] status;
        int          restart_packet;
        int          clean_passes;
        int          first_bin;
        int          waited;
        int          flagged;
        start_unmodelled_search();
        restart_exact = 1'b0;
        wait_for_samples(first_boundary);
        timing_check = 1'b0;
        feed_spacing = 1;
        repeat (110) @(posedge smp_clk);
        feed_spacing = SAMPLE_SPACING;

        // the restarted round ends the search
        waited = 0;
        do begin
            repeat (2000) @(posedge reg_clk);
            reg_read(ADDR_STATUS, status);
            waited++;
        end while (!status[1] && waited < 200);
        repeat (REPORT_LATENCY + 100) @(posedge core_clk);
        if (!status[1]) begin
            fail("the search after the FIFO overflow did not end");
            return;
        end

        restart_packet = -1;
        clean_passes = 0;
        flagged = 0;
        first_bin = int'(report_memory[0][27:22]);
        for (int p = 0; p < received_count; p++) begin
            logic [63:0] beat0;
            beat0 = received_beat0[p];
            flagged += int'(beat0[47:45] != 3'b000);
            if (beat0[BIT_RESTART]) begin
                restart_packet = p;
                if (!beat0[BIT_SAMPLE_GAP] || int'(beat0[27:22]) != first_bin) begin
                    fail($sformatf("restart packet after the overflow: %s", describe(beat0)));
                end
            end else if (restart_packet >= 0 && beat0[BIT_WRITTEN]) begin
                int expected_bin;
                expected_bin = first_bin + (clean_passes % 2);
                if (int'(beat0[27:22]) != expected_bin || int'(beat0[35:28]) != clean_passes / 2 + 1) begin
                    fail($sformatf("clean pass %0d after the restart is %s", clean_passes, describe(beat0)));
                end
                clean_passes++;
            end else if (restart_packet >= 0 && !beat0[BIT_SAMPLE_GAP]) begin
                fail($sformatf("step after the restart neither clean nor flagged: %s", describe(beat0)));
            end
        end
        $display("FIFO overflow: %0d packets, restart in packet %0d, %0d clean passes after it",
                 received_count, restart_packet, clean_passes);
        if (restart_count != 1 || restart_packet != 1) begin
            fail($sformatf("%0d restart bits after one FIFO overflow, first in packet %0d", restart_count,
                           restart_packet));
        end
        if (clean_passes != 2 * configured_passes_in_case()) begin
            fail($sformatf("%0d clean passes after the restart, expected %0d", clean_passes,
                           2 * configured_passes_in_case()));
        end
        reg_expect(ADDR_STEP_COUNT, 32'(received_count), "STEP_COUNT after the restarted search");
        reg_expect(ADDR_FLAGGED_COUNT, 32'(flagged), "FLAGGED_COUNT after the restarted search");
        reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after the restarted search");
        check_transfers();
    endtask

    // registers
    task automatic clamp_check(input logic [7:0] address, input logic [31:0] written,
                               input logic [31:0] stored, input string name);
        reg_write(address, written);
        reg_expect(address, stored, $sformatf("%s written with 0x%08h", name, written));
    endtask

    task automatic test_registers();
        logic [31:0] value;
        int          unmapped [$];
        watchdog_ns = 2.0e6;
        power_on_reset(1'b0);
        check_defaults("after reset");
        reg_expect(ADDR_WEIGHT, 32'd8, "WEIGHT after reset");
        reg_expect(ADDR_SURF_ADDR, 32'd0, "SURF_ADDR after reset");

        // stride
        clamp_check(ADDR_STRIDE, 32'd312, 32'd314, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'd313, 32'd314, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'd315, 32'd314, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'd316, 32'd316, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'd0, 32'd314, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'd1001, 32'd1000, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'hffff, 32'hfffe, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'hffff0140, 32'h140, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'h00010000, 32'd314, "STRIDE");

        // passes
        clamp_check(ADDR_PASSES, 32'd0, 32'd1, "PASSES");
        clamp_check(ADDR_PASSES, 32'd1, 32'd1, "PASSES");
        clamp_check(ADDR_PASSES, 32'(PASS_MAX), 32'(PASS_MAX), "PASSES");
        clamp_check(ADDR_PASSES, 32'(PASS_MAX + 1), 32'(PASS_MAX), "PASSES");
        clamp_check(ADDR_PASSES, 32'hff, 32'(PASS_MAX), "PASSES");
        clamp_check(ADDR_PASSES, 32'hffffff05, 32'd5, "PASSES");

        // weight
        clamp_check(ADDR_WEIGHT, 32'd0, 32'd8, "WEIGHT");
        clamp_check(ADDR_WEIGHT, 32'd7, 32'd8, "WEIGHT");
        clamp_check(ADDR_WEIGHT, 32'd12, 32'd12, "WEIGHT");
        clamp_check(ADDR_WEIGHT, 32'd13, 32'd12, "WEIGHT");
        clamp_check(ADDR_WEIGHT, 32'd15, 32'd12, "WEIGHT");
        clamp_check(ADDR_WEIGHT, 32'hfffffff9, 32'd9, "WEIGHT");

        // window and bins
        clamp_check(ADDR_WINDOW_FIRST, 32'd63, 32'd63, "WINDOW_FIRST");
        clamp_check(ADDR_WINDOW_FIRST, 32'hffffffc7, 32'd7, "WINDOW_FIRST");
        clamp_check(ADDR_WINDOW_COUNT, 32'd0, 32'd1, "WINDOW_COUNT");
        clamp_check(ADDR_WINDOW_COUNT, 32'd64, 32'd64, "WINDOW_COUNT");
        clamp_check(ADDR_WINDOW_COUNT, 32'd65, 32'd64, "WINDOW_COUNT");
        clamp_check(ADDR_WINDOW_COUNT, 32'd127, 32'd64, "WINDOW_COUNT");
        clamp_check(ADDR_WINDOW_COUNT, 32'hffffff85, 32'd5, "WINDOW_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'd0, 32'd2, "BIN_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'd1, 32'd2, "BIN_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'd5, 32'd4, "BIN_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'd64, 32'd64, "BIN_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'd65, 32'd64, "BIN_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'd127, 32'd64, "BIN_COUNT");
        clamp_check(ADDR_BIN_COUNT, 32'hffffff86, 32'd6, "BIN_COUNT");

        // frequency words and surface address
        clamp_check(ADDR_DOPPLER_BASE, 32'ha5c3e10f, 32'ha5c3e10f, "DOPPLER_BASE");
        clamp_check(ADDR_DOPPLER_STEP, 32'h5a3c1ef0, 32'h5a3c1ef0, "DOPPLER_STEP");
        clamp_check(ADDR_SURF_ADDR, 32'h3ff, 32'h3ff, "SURF_ADDR");
        clamp_check(ADDR_SURF_ADDR, 32'hfffff801, 32'h001, "SURF_ADDR");

        // control: START and STOP read 0
        clamp_check(ADDR_CONTROL, 32'hffffffec, 32'h0c, "CONTROL");
        clamp_check(ADDR_CONTROL, 32'h10, 32'h10, "CONTROL");
        clamp_check(ADDR_CONTROL, 32'h0, 32'h0, "CONTROL");

        // read-only registers ignore writes
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_write(ADDR_STATUS, 32'hffffffff);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
        reg_write(ADDR_STEP_COUNT, 32'hffff);
        reg_expect(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after a write");
        reg_write(ADDR_DROP_COUNT, 32'hffff);
        reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
        reg_write(ADDR_OVERRUN_COUNT, 32'hffff);
        reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
        reg_write(ADDR_FLAGGED_COUNT, 32'hffff);
        reg_expect(ADDR_FLAGGED_COUNT, 32'h0, "FLAGGED_COUNT after a write");
        reg_write(ADDR_STEP_CYCLES_MAX, 32'hffff);
        reg_expect(ADDR_STEP_CYCLES_MAX, 32'h0, "STEP_CYCLES_MAX after a write");
        reg_write(ADDR_CAND_BASE, 32'hffffffff);
        reg_expect(ADDR_CAND_BASE, 32'h0, "CAND_POS 0 after a write");
        reg_write(ADDR_CAND_BASE + 8'd1, 32'hffffffff);
        reg_expect(ADDR_CAND_BASE + 8'd1, 32'h0, "CAND_POWER 0 after a write");
        reg_write(ADDR_CONFIRM_BASE, 32'hffffffff);
        reg_expect(ADDR_CONFIRM_BASE, 32'h0, "CONFIRM 0 after a write");

        // known values in every writable register, then unmapped addresses
        reg_write(ADDR_STRIDE, 32'd500);
        reg_write(ADDR_PASSES, 32'd6);
        reg_write(ADDR_WEIGHT, 32'd10);
        reg_write(ADDR_WINDOW_FIRST, 32'd3);
        reg_write(ADDR_WINDOW_COUNT, 32'd2);
        reg_write(ADDR_DOPPLER_BASE, 32'h11111111);
        reg_write(ADDR_DOPPLER_STEP, 32'h22222222);
        reg_write(ADDR_BIN_COUNT, 32'd8);
        reg_write(ADDR_SURF_ADDR, 32'd5);
        unmapped = '{8'h0d, 8'h0e, 8'h0f, 8'h15, 8'h1f, 8'h50, 8'h7f, 8'h80, 8'h81, 8'h83,
                     8'h84, 8'h85, 8'h88, 8'h89, 8'h8a, 8'h8b, 8'ha0, 8'hc0, 8'hc4, 8'hff};
        foreach (unmapped[i]) begin
            reg_write(8'(unmapped[i]), 32'hffffffff);
            reg_expect(8'(unmapped[i]), 32'h0, $sformatf("unmapped address 0x%02h", unmapped[i]));
        end
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
        reg_expect(ADDR_STRIDE, 32'd500, "STRIDE after unmapped writes");
        reg_expect(ADDR_PASSES, 32'd6, "PASSES after unmapped writes");
        reg_expect(ADDR_WEIGHT, 32'd10, "WEIGHT after unmapped writes");
        reg_expect(ADDR_WINDOW_FIRST, 32'd3, "WINDOW_FIRST after unmapped writes");
        reg_expect(ADDR_WINDOW_COUNT, 32'd2, "WINDOW_COUNT after unmapped writes");
        reg_expect(ADDR_DOPPLER_BASE, 32'h11111111, "DOPPLER_BASE after unmapped writes");
        reg_expect(ADDR_DOPPLER_STEP, 32'h22222222, "DOPPLER_STEP after unmapped writes");
        reg_expect(ADDR_BIN_COUNT, 32'd8, "BIN_COUNT after unmapped writes");
        reg_expect(ADDR_SURF_ADDR, 32'd5, "SURF_ADDR after unmapped writes");
        reg_read(ADDR_SURF_DATA, value);

        // START and STOP with no samples: STOP before the first boundary ends the search
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after STOP while idle");
        requests_allowed = 1'b1;
        reg_write(ADDR_CONTROL, CONTROL_START | CONTROL_STOP);
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after START with STOP");
        reg_expect(ADDR_STATUS, 32'h5, "STATUS after START with STOP while idle");
        reg_write(ADDR_CONTROL, CONTROL_START | CONTROL_SYSTEM);
        reg_expect(ADDR_CONTROL, CONTROL_SYSTEM, "CONTROL after START while busy");
        reg_expect(ADDR_STATUS, 32'h5, "STATUS after START while busy");
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        repeat (40) @(posedge reg_clk);
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after STOP");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after STOP before the first boundary");
        reg_expect(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after STOP before the first boundary");
        requests_allowed = 1'b0;
        repeat (100) @(posedge core_clk);

        // a core reset restores the defaults and leaves the register port alone
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        check_defaults("after a core reset");
        reg_expect(ADDR_WEIGHT, 32'd8, "WEIGHT after a core reset");
        reg_expect(ADDR_SURF_ADDR, 32'd0, "SURF_ADDR after a core reset");
    endtask

    // stride clamp and overrun
    task automatic test_stride_clamp();
        int overrun_boundary;
        case_name = (case_name == "") ? "stride_clamp" : case_name;
        load_case();
        watchdog_ns = watchdog_ns + 2.0e6;
        power_on_reset();
        clamp_check(ADDR_STRIDE, 32'd312, 32'd314, "STRIDE");
        clamp_check(ADDR_STRIDE, 32'd313, 32'd314, "STRIDE");
        run_case_search(1'b0);
        if (stride != STRIDE_MIN) begin
            fail($sformatf("case %s runs at S = %0d, not at the clamp", case_name, stride));
        end

        // Feed the second stride of a new search four times faster, so that its boundary comes
        // about 3,900 cycles after the first one while that step still runs.
        start_unmodelled_search();
        overrun_boundary = first_boundary + stride;
        wait_for_samples(first_boundary + 26);
        feed_spacing = 2;
        wait_for_samples(overrun_boundary);
        feed_spacing = SAMPLE_SPACING;
        wait_for_received(3);
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        for (int p = 0; p < 3; p++) begin
            bit expect_overrun;
            expect_overrun = received_boundary[p] == overrun_boundary;
            if (received_beat0[p][BIT_OVERRUN] != expect_overrun) begin
                fail($sformatf("overrun flag %0d on %s", received_beat0[p][BIT_OVERRUN], describe(received_beat0[p])));
            end
            if (expect_overrun && received_beat0[p][BIT_WRITTEN]) begin
                fail("the overrun step wrote the surface");
            end
        end
        if (!received_by_step.exists(first_step + 1)) begin
            fail("the skipped step was not reported");
        end
        reg_expect(ADDR_OVERRUN_COUNT, 32'd1, "OVERRUN_COUNT after one overrun");
        report_latency_summary();
    endtask

    // Start a search at a count half a stride from a boundary, with no model to compare against.
    task automatic start_unmodelled_search();
        int search_start;
        content_check = 1'b0;
        in_order = 1'b0;
        search_start = sample_count + stride / 2 - (sample_count % stride);
        if (search_start < sample_count + 4) begin
            search_start += stride;
        end
        wait_for_samples(search_start);
        start_search();
    endtask

    // WINDOW_FIRST 41 is L1C window 1, so the first step and its replica belong to window 1.
    task automatic check_window_wrap();
        int expected_start;
        reg_write(ADDR_WINDOW_FIRST, 32'd41);
        reg_write(ADDR_WINDOW_COUNT, 32'd2);
        start_unmodelled_search();
        wait_for_received(1);
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        expected_start = (256 + (first_boundary - SNAPSHOT_SAMPLES) / 2) % code_length;
        if (received_beat0[0][21:16] != 6'd1) begin
            fail($sformatf("WINDOW_FIRST 41 of L1C gives %s, expected window 1", describe(received_beat0[0])));
        end
        if (u_code_generator.request_start[request_base] != expected_start) begin
            fail($sformatf("WINDOW_FIRST 41 of L1C requests chip %0d, expected %0d",
                           u_code_generator.request_start[request_base], expected_start));
        end
    endtask

    // CONTINUOUS starts a new round as if START had come at the last boundary. Step numbers and
    // counters go on, DONE is set from the end of the first round, and the round repeats the
    // first one's windows, bins and pass counts.
    task automatic check_continuous();
        logic [31:0] status;
        int          round_steps;
        reg_write(ADDR_WINDOW_FIRST, 32'd38);
        reg_write(ADDR_WINDOW_COUNT, 32'd1);
        control_value = int'(CONTROL_SYSTEM | CONTROL_CONTINUOUS);
        wait_for_samples(sample_count + 4 * stride);
        start_unmodelled_search();
        round_steps = packet_total;
        start_round(first_step + round_steps, search_boundary(first_step + round_steps - 1) + 2 * stride);
        wait_for_received(round_steps + 2);
        reg_read(ADDR_STATUS, status);
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        if (status[3:0] != 4'h7) begin
            fail($sformatf("STATUS reads %08h in the second round of a continuous search", status));
        end
        for (int p = round_steps; p < round_steps + 2; p++) begin
            if (received_beat0[p][15:0] != 16'(first_step + p)
                || received_beat0[p][35:16] != received_beat0[p - round_steps][35:16]) begin
                fail($sformatf("continuous round 2 gives %s, round 1 gave %s", describe(received_beat0[p]),
                               describe(received_beat0[p - round_steps])));
            end
        end
        repeat (REPORT_LATENCY + 2000) @(posedge core_clk);
        reg_read(ADDR_STATUS, status);
        if (status[0]) begin
            fail("STOP does not end a continuous search");
        end
        reg_expect(ADDR_STEP_COUNT, 32'(received_count), "STEP_COUNT over two continuous rounds");
        check_transfers();
    endtask

    // a dwell holds its peak lag
    task automatic check_dwell_case();
        int strongest_window;
        int strongest_bin;
        int strongest_lag;
        int passes;
        if (!candidate_memory[0][31]) begin
            fail("dwell case has no candidate");
            return;
        end
        strongest_window = int'(candidate_memory[0][29:24]);
        strongest_bin = int'(candidate_memory[0][21:16]);
        strongest_lag = int'(candidate_memory[0][8:0]);
        passes = 0;
        for (int i = 0; i < packet_total; i++) begin
            logic [63:0] beat0;
            beat0 = report_memory[2*i];
            if (int'(beat0[21:16]) == strongest_window && int'(beat0[27:22]) == strongest_bin
                && beat0[47:45] == 3'b000) begin
                passes++;
                if (int'(beat0[44:36]) != strongest_lag) begin
                    fail($sformatf("model's pass %0d of the signal bin peaks at lag %0d, not %0d",
                                   passes, beat0[44:36], strongest_lag));
                end
            end
        end
        if (passes < 4) begin
            fail($sformatf("dwell case has %0d passes of the signal bin, at least 4 are needed", passes));
        end
        $display("dwell: signal at window %0d bin %0d lag %0d over %0d passes", strongest_window,
                 strongest_bin, strongest_lag, passes);
    endtask

    task automatic check_flagged_first_case();
        int index;
        if (withheld_step < 0 || !expected_index.exists(withheld_step)) begin
            fail("flagged_first case withholds no replica");
            return;
        end
        index = expected_index[withheld_step];
        if (!report_memory[2*index][BIT_REPLICA_LATE] || report_memory[2*index][BIT_WRITTEN]) begin
            fail($sformatf("model's withheld step is %s", describe(report_memory[2*index])));
        end
    endtask

    // confirm steps of one candidate are one period apart at the port
    task automatic check_confirm_spacing();
        int confirm_packets;
        confirm_packets = 0;
        for (int c = 0; c < 16; c++) begin
            int previous;
            previous = -1;
            for (int p = 0; p < received_count; p++) begin
                if (received_beat0[p][BIT_CONFIRM] && int'(received_beat0[p][55:52]) == c) begin
                    confirm_packets++;
                    if (previous >= 0) begin
                        real spacing;
                        real boundary_spacing;
                        spacing = real'(received_present_ps[p] - received_present_ps[previous]) / core_period_ps();
                        boundary_spacing = real'(capture_ps[received_boundary[p] - 1]
                                                 - capture_ps[received_boundary[previous] - 1]) / core_period_ps();
                        if (received_boundary[p] - received_boundary[previous] != PERIOD_SAMPLES
                            || spacing - boundary_spacing > SPACING_TOLERANCE
                            || boundary_spacing - spacing > SPACING_TOLERANCE) begin
                            fail($sformatf("candidate %0d confirm steps %0.1f cycles apart, boundaries %0.1f",
                                           c, spacing, boundary_spacing));
                        end
                    end
                    previous = p;
                end
            end
        end
        if (confirm_packets != 25 * candidate_total - lost_confirm_steps) begin
            fail($sformatf("%0d confirm packets for %0d candidates", confirm_packets, candidate_total));
        end
    endtask

    // Requests that meet. Each check below can be turned against itself with +bad=NAME, which
    // gives it a wrong expectation, so that its failure can be seen.
    string bad_check = "";

    function automatic bit bad(input string name);
        return bad_check == name;
    endfunction

    function automatic int packet_of_step(input int step);
        return received_by_step.exists(step) ? received_by_step[step] : -1;
    endfunction

    function automatic bit packet_late(input int step);
        return packet_of_step(step) >= 0 && received_beat0[packet_of_step(step)][BIT_REPLICA_LATE];
    endfunction

    function automatic int replica_chip_for(input int window, input int boundary);
        int chip;
        chip = (256 * window + (boundary - SNAPSHOT_SAMPLES) / 2) % code_length;
        return (chip < 0) ? chip + code_length : chip;
    endfunction

    // Wait for a packet count, or fail once the given number of core cycles has passed.
    task automatic wait_for_received_within(input int count, input int cycles, input string what);
        fork
            begin
                fork
                    wait_for_received(count);
                    repeat (cycles) @(posedge core_clk);
                join_any
                disable fork;
            end
        join
        if (received_count < count) begin
            fail($sformatf("%s: %0d of %0d packets arrived", what, received_count, count));
        end
    endtask

    task automatic end_unmodelled_search();
        logic [31:0] status;
        int          polls;
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        polls = 0;
        do begin
            repeat (200) @(posedge reg_clk);
            reg_read(ADDR_STATUS, status);
            polls++;
        end while (status[0] && polls < 100);
        repeat (REPORT_LATENCY + 200) @(posedge core_clk);
        search_active = 1'b0;
        requests_allowed = 1'b0;
    endtask

    // STOP in the middle of a step. The step finishes and is reported at its due slot, no later
    // boundary starts a step, BUSY falls before that packet is due with DONE at 0, and the
    // request already made for the next step is still transferred and filled.
    task automatic check_stop_in_step();
        logic [31:0] status;
        int          stopped_step;
        int          expected_packets;
        int          received_at_idle;
        int          polls;
        int          requests;

        start_unmodelled_search();
        check_start_clear(0, READ_CAND_POWER, "after the dwell case");
        stopped_step = first_step + 1;
        expected_packets = bad("stop") ? 3 : 2;
        wait_after_sample(search_boundary(stopped_step), 4000.0);
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        reg_read(ADDR_STATUS, status);
        if (status[1:0] != 2'b01) begin
            fail($sformatf("STATUS reads %08h right after STOP in a step, expected BUSY", status));
        end

        polls = 0;
        do begin
            reg_read(ADDR_STATUS, status);
            polls++;
        end while (status[0] && polls < 2000);
        received_at_idle = received_count;
        if (status[1:0] != 2'b00) begin
            fail($sformatf("STATUS reads %08h after STOP, expected BUSY and DONE at 0", status));
        end
        if (received_at_idle >= 2) begin
            fail("BUSY fell only after the stopped step's packet had left");
        end

        // STEP_COUNT would count the next boundary had it started or skipped a step
        wait_for_received_within(2, REPORT_LATENCY + 1000, "STOP in a step");
        wait_for_samples(search_boundary(stopped_step + 1) + 2);
        if (received_count != expected_packets) begin
            fail($sformatf("%0d packets after STOP in step %0d, expected %0d", received_count,
                           stopped_step, expected_packets));
        end
        for (int step = first_step; step <= stopped_step; step++) begin
            int p;
            p = packet_of_step(step);
            if (p < 0) begin
                fail($sformatf("step %0d, started before STOP, was not reported", step));
            end else if (received_beat0[p][47:45] != 3'b000 || !received_beat0[p][BIT_WRITTEN]) begin
                fail($sformatf("step %0d, running at STOP, did not finish normally: %s", step,
                               describe(received_beat0[p])));
            end
        end
        reg_expect(ADDR_STEP_COUNT, 32'(stopped_step - first_step + 1), "STEP_COUNT after STOP in a step");
        requests = generator_requests - request_base;
        if (requests != stopped_step - first_step + 2 || generator_fills - fills_base != requests
            || rep_req_valid !== 1'b0) begin
            fail($sformatf("%0d replica transfers and %0d fills after STOP in step %0d of a search that ran %0d steps, expected one more than the steps",
                           requests, generator_fills - fills_base, stopped_step, stopped_step - first_step + 1));
        end
        $display("STOP in a step: %0d packets, BUSY fell with %0d of them out, %0d replica transfers",
                 received_count, received_at_idle, requests);
        search_active = 1'b0;
        requests_allowed = 1'b0;

        // STOP before the first boundary: no step, and the first request was made during setup
        start_unmodelled_search();
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        wait_for_samples(first_boundary + 2);
        reg_read(ADDR_STATUS, status);
        requests = generator_requests - request_base;
        if (received_count != 0 || status[1:0] != 2'b00 || requests != (bad("stop") ? 0 : 1)
            || generator_fills - fills_base != requests) begin
            fail($sformatf("STOP before the first boundary: %0d packets, STATUS %08h, %0d transfers and %0d fills",
                           received_count, status, requests, generator_fills - fills_base));
        end
        reg_expect(ADDR_STEP_COUNT, 32'h0, "STEP_COUNT after STOP before the first boundary");
        search_active = 1'b0;
        requests_allowed = 1'b0;
    endtask

    // Register writes and START during the confirm dwell. The dwell keeps the values copied at
    // START, which the model comparison of every later packet, request and result shows.
    task automatic rewrite_during_confirm();
        logic [31:0] status;
        logic [3:0]  expected;
        wait (search_active);
        wait_for_samples(PERIOD_SAMPLES * (confirm_first_period + 1) + CONFIRM_STRIDE / 2);
        expected = bad("confirm_writes") ? 4'b0101 : 4'b1001;
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'b1001) begin
            fail($sformatf("STATUS reads %08h in the second confirm period, expected BUSY in phase 2", status));
        end
        rewrite_configuration();
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != expected) begin
            fail($sformatf("STATUS reads %08h after START during the confirm dwell, expected %04b in [3:0]",
                           status, expected));
        end
        $display("confirm dwell: configuration and START written at sample %0d", sample_count);

        // SURF_DATA over one period, which meets the combine passes of the confirm steps
        begin
            logic [31:0] value;
            logic [31:0] expected;
            int          address;
            int          reads;
            int          waited;
            longint      shortest;
            int          period_end;
            address = int'(candidate_memory[0][16]) * 512 + int'(candidate_memory[0][8:0]);
            reg_write(ADDR_SURF_ADDR, 32'(address));
            reads = 0;
            waited = 0;
            shortest = 64'h7fffffffffffffff;
            period_end = sample_count + PERIOD_SAMPLES;
            while (sample_count < period_end) begin
                reg_read(ADDR_SURF_DATA, value);
                reads++;
                if (access_duration_ps < shortest) begin
                    shortest = access_duration_ps;
                end
                if (access_duration_ps > 2 * shortest) begin
                    waited++;
                end
                expected = bad("confirm_surface") ? ~surface_memory[address] : surface_memory[address];
                if (value !== expected) begin
                    fail($sformatf("SURF_DATA at %0d reads %0d during the confirm dwell, expected %0d",
                                   address, $signed(value), $signed(expected)));
                    break;
                end
            end
            $display("confirm dwell: %0d SURF_DATA reads, %0d of them waited for a combine pass", reads, waited);
            if (waited == 0) begin
                fail("no SURF_DATA read met a combine pass of the confirm dwell");
            end
        end
    endtask

    // A replica held back for one and a half strides. The next step starts on the other half
    // while the fill still runs, so both are late, and the request waiting for the third step is
    // replaced by the fourth's and never reaches the pins. The fourth step is clean.
    task automatic check_replica_replaced();
        int late_step;
        int clean_step;
        int request;
        int expected_step;
        start_unmodelled_search();
        late_step = first_step + 1;
        clean_step = late_step + 2;
        withheld_release = 1'b0;
        withheld_request = request_base + 1;
        wait_for_samples(search_boundary(late_step) + stride + stride / 2);
        withheld_release = 1'b1;
        wait_for_received_within(clean_step - first_step + 1, 4 * stride * 40 + REPORT_LATENCY,
                                 "replica held back over a stride");

        for (int step = late_step; step <= clean_step; step++) begin
            int  p;
            bit  late_expected;
            p = packet_of_step(step);
            late_expected = step != clean_step;
            if (p < 0) begin
                fail($sformatf("step %0d of the held-back replica was not reported", step));
            end else if (received_beat0[p][BIT_REPLICA_LATE] != late_expected
                         || received_beat0[p][BIT_WRITTEN] == late_expected) begin
                fail($sformatf("held-back replica: %s, expected replica late %0d", describe(received_beat0[p]),
                               late_expected));
            end
        end

        // the request after the held one is for the clean step
        request = request_base + 2;
        expected_step = bad("replaced") ? late_step + 1 : clean_step;
        if (request >= generator_requests) begin
            fail("no replica request after the held-back one");
        end else if (packet_of_step(expected_step) >= 0) begin
            int p;
            int expected_start;
            p = packet_of_step(expected_step);
            expected_start = replica_chip_for(int'(received_beat0[p][21:16]), received_boundary[p]);
            if (u_code_generator.request_start[request] != expected_start) begin
                fail($sformatf("the request after the held-back replica starts at chip %0d, step %0d needs %0d",
                               u_code_generator.request_start[request], expected_step, expected_start));
            end
        end
        $display("held-back replica: steps %0d and %0d late, step %0d clean, request %0d from chip %0d",
                 late_step, late_step + 1, clean_step, request - request_base,
                 u_code_generator.request_start[request]);
        withheld_request = -1;
        end_unmodelled_search();
    endtask

    // A replica that stops after 128 chips without rep_last. The fill stays open, so no further
    // request reaches the pins and every later step is late. STOP and a new START do not end
    // the fill, and a core reset does.
    task automatic check_truncated_replica();
        int cut_step;
        int requests;
        int expected_requests;
        start_unmodelled_search();
        cut_step = first_step + 1;
        truncated_request = request_base + 1;
        wait_for_received_within(cut_step - first_step + 3, 5 * stride * 40 + REPORT_LATENCY,
                                 "truncated replica");
        requests = generator_requests - request_base;
        expected_requests = bad("truncated") ? 3 : 2;
        for (int step = first_step; step <= cut_step + 2; step++) begin
            int p;
            p = packet_of_step(step);
            if (p >= 0 && received_beat0[p][BIT_REPLICA_LATE] != (step >= cut_step)) begin
                fail($sformatf("truncated replica: %s", describe(received_beat0[p])));
            end
        end
        if (requests != expected_requests || rep_req_valid !== 1'b0) begin
            fail($sformatf("%0d replica transfers while a truncated fill is open, expected %0d",
                           requests, expected_requests));
        end
        end_unmodelled_search();

        // a new START still waits behind the open fill
        start_unmodelled_search();
        wait_for_received_within(1, 3 * stride * 40 + REPORT_LATENCY, "START behind a truncated replica");
        if (generator_requests != request_base || received_beat0[0][BIT_REPLICA_LATE] != 1'b1) begin
            fail($sformatf("START behind a truncated replica: %0d transfers, first step %s",
                           generator_requests - request_base, describe(received_beat0[0])));
        end
        end_unmodelled_search();

        // a core reset ends the fill
        truncated_request = -1;
        core_reset_pulse(1'b0);
        wait_for_samples(SNAPSHOT_SAMPLES + stride);
        start_unmodelled_search();
        wait_for_received_within(1, 3 * stride * 40 + REPORT_LATENCY, "START after the core reset");
        if (generator_requests - request_base < 1 || received_beat0[0][47:45] != 3'b000) begin
            fail($sformatf("after the core reset: %0d transfers, first step %s",
                           generator_requests - request_base, describe(received_beat0[0])));
        end
        $display("truncated replica: %0d transfers with the fill open, first step after a core reset %s",
                 requests, describe(received_beat0[0]));
        end_unmodelled_search();
    endtask

    // A window with a 257th chip after the one with rep_last. Its own step is clean, and the
    // spare chip opens the next fill, which ends without rep_last on its 256th chip. That fill
    // leaves the next window's rep_last chip over, which ends the fill after it at once. Both
    // steps are late. From the third fill on, every fill ends on rep_last again but holds the
    // window of the request before its own, so its step is clean on the wrong window.
    task automatic check_extended_replica();
        int long_step;
        logged_transfers = 0;
        stray_chips = 0;
        chip_logging = 1'b1;
        start_unmodelled_search();
        long_step = first_step + 1;
        extended_request = request_base + 1;
        wait_for_received_within(long_step - first_step + 4, 6 * stride * 40 + REPORT_LATENCY,
                                 "window with a 257th chip");
        for (int step = long_step; step <= long_step + 3; step++) begin
            int p;
            bit late_expected;
            p = packet_of_step(step);
            late_expected = step == long_step + 1 || step == long_step + 2;
            if (bad("extended") && step == long_step + 1) begin
                late_expected = 1'b0;
            end
            if (p < 0) begin
                fail($sformatf("step %0d after the window with a 257th chip was not reported", step));
            end else if (received_beat0[p][BIT_REPLICA_LATE] != late_expected) begin
                fail($sformatf("window with a 257th chip: %s, expected replica late %0d",
                               describe(received_beat0[p]), late_expected));
            end
        end
        $display("window with a 257th chip: replica late on steps %0d to %0d: %b", long_step, long_step + 3,
                 {packet_late(long_step), packet_late(long_step + 1), packet_late(long_step + 2),
                  packet_late(long_step + 3)});
        extended_request = -1;
        end_unmodelled_search();
        check_spare_chip_fills(long_step - first_step);
        chip_logging = 1'b0;
    endtask

    function automatic logic code_chip(input int start, input int offset);
        return code_bits[(start + offset) % code_length];
    endfunction

    function automatic bit holds_window(input int fill, input int request);
        for (int i = 0; i < 256; i++) begin
            if (logged_chips[fill][i] !== code_chip(logged_start[request], i)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // After one spare chip the next fill takes it and the first 255 chips of its own window,
    // the fill after that only the rep_last chip of the same window, and every later fill the
    // whole window of the request before its own.
    function automatic int spare_fill_expected(input int fill, input int long_fill,
                                               output logic [LOGGED_CHIPS-1:0] chips);
        int source;
        chips = '0;
        if (fill == long_fill + 1) begin
            chips[0] = code_chip(logged_start[long_fill], 256);
            for (int i = 1; i < 256; i++) begin
                chips[i] = code_chip(logged_start[fill], i - 1);
            end
            return 256;
        end
        if (fill == long_fill + 2) begin
            chips[0] = code_chip(logged_start[fill - 1], 255);
            return 1;
        end
        source = (fill <= long_fill || bad("aligned")) ? fill : fill - 1;
        for (int i = 0; i < 256; i++) begin
            chips[i] = code_chip(logged_start[source], i);
        end
        return 256;
    endfunction

    // The chips taken at the pins after each transfer, against what the fill must hold. The
    // steps of the shifted fills are reported clean, so only the chips show the shift.
    task automatic check_spare_chip_fills(input int long_fill);
        int    fills;
        string summary;
        fills = (logged_transfers < LOGGED_FILLS) ? logged_transfers : LOGGED_FILLS;
        if (stray_chips != 0) begin
            fail($sformatf("%0d chips taken at the pins before the first transfer or beyond the logged fills",
                           stray_chips));
        end
        if (fills < long_fill + 5) begin
            fail($sformatf("%0d transfers in the search with a spare chip, expected at least %0d", fills,
                           long_fill + 5));
        end
        summary = "";
        for (int fill = 0; fill < fills; fill++) begin
            logic [LOGGED_CHIPS-1:0] expected;
            int    expected_length;
            int    differing;
            string held;
            expected_length = spare_fill_expected(fill, long_fill, expected);
            differing = 0;
            for (int i = 0; i < expected_length && i < logged_length[fill]; i++) begin
                differing += int'(logged_chips[fill][i] !== expected[i]);
            end
            if (logged_length[fill] != 256) begin
                held = (logged_length[fill] == 1) ? "one chip" : $sformatf("%0d chips", logged_length[fill]);
            end else if (holds_window(fill, fill)) begin
                held = "its own window";
            end else if (fill > 0 && holds_window(fill, fill - 1)) begin
                held = "the previous window";
            end else begin
                held = "no single window";
            end
            differing += (logged_length[fill] > expected_length) ? logged_length[fill] - expected_length
                                                                 : expected_length - logged_length[fill];
            if (differing != 0) begin
                fail($sformatf("spare chip: fill %0d of the search holds %s, and %0d of the %0d chips expected differ",
                               fill, held, differing, expected_length));
            end
            if (verbose) begin
                $display("spare chip: fill %0d, request from chip %0d, %0d chips, %s", fill, logged_start[fill],
                         logged_length[fill], held);
            end
            summary = {summary, (fill == 0) ? "" : ", ", held};
        end
        $display("spare chip: the %0d fills of the search hold %s", fills, summary);
    endtask

    // A core reset between the two beats of a packet. Beat 0 is taken, beat 1 never comes, and
    // nothing of the packet or the search is sent after the reset.
    int cut_packets = 0;

    task automatic check_cut_packet();
        int broken_before;
        int received_before;
        core_reset_pulse(1'b0);
        wait_for_samples(SNAPSHOT_SAMPLES + stride);
        start_unmodelled_search();
        wait_due(0, -20);
        @(negedge core_clk);
        drive_tready(1'b0);
        while (rpt_tvalid !== 1'b1) begin
            @(posedge core_clk);
        end
        @(negedge core_clk);
        drive_tready(1'b1);
        @(negedge core_clk);
        drive_tready(1'b0);
        repeat (4) @(posedge core_clk);
        if (rpt_tvalid !== 1'b1 || rpt_tlast !== 1'b1) begin
            fail("beat 1 is not waiting after beat 0 was taken alone");
        end

        broken_before = monitor_broken;
        received_before = received_count;
        search_active = 1'b0;
        requests_allowed = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        drive_tready(1'b1);
        repeat (2 * stride * 40) @(posedge core_clk);
        cut_packets++;
        if (monitor_broken != broken_before + (bad("cut") ? 0 : 1) || received_count != received_before) begin
            fail($sformatf("core reset between beats: %0d packets cut, %0d received after it",
                           monitor_broken - broken_before, received_count - received_before));
        end
        reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a core reset between beats");
        $display("core reset between beats: beat 1 never sent, %0d packets cut", monitor_broken - broken_before);
    endtask

    // core_rst_n at many points of a DOPPLER_BASE write, from the request to past its
    // acknowledge, at another core_clk phase each time. A write whose reg_ack has risen by the
    // first reg_clk edge after the fall was performed before the reset, which undoes it. Any
    // other write must be performed after the reset.
    localparam int CORE_RESET_POINTS = 24;

    // The points above are spread in time and can miss the reg_clk cycle where a late acknowledge
    // would show. These falls go in the cycle that ends at the edge where reg_ack rose in the
    // first write and in the two before it, each from requests at three core_clk phases. The
    // request phase moves the acknowledge by one edge at most, so at least one fall lands in the
    // cycle before the one that ends at its own acknowledge.
    localparam int CORE_RESET_ACKNOWLEDGE_CYCLES = 3;
    localparam int CORE_RESET_REQUEST_PHASES = 3;

    function automatic bit core_phase_near(input real fraction, input real margin_ns);
        real phase;
        phase = $realtime - real'(CORE_START_PS) / 1000.0 - fraction * core_period_ns;
        phase = phase - core_period_ns * $floor(phase / core_period_ns);
        return phase < margin_ns || phase > core_period_ns - margin_ns;
    endfunction

    task automatic core_reset_sweep(input int points);
        int  performed_after;
        int  undone;
        int  acknowledged_before;
        int  total;
        real span_ns;
        real acknowledge_ns;

        // the sweep runs to half a write beyond the acknowledge
        reg_write(ADDR_DOPPLER_BASE, 32'h0);
        span_ns = 1.5 * real'(access_duration_ps) / 1000.0;

        // The access ends at the edge where reg_ack is seen, one edge after it rose.
        acknowledge_ns = real'(access_duration_ps) / 1000.0 - REG_PERIOD_NS;
        total = points + CORE_RESET_ACKNOWLEDGE_CYCLES * CORE_RESET_REQUEST_PHASES;
        for (int point = 0; point < total; point++) begin
            logic [31:0] written;
            logic [31:0] value;
            logic [31:0] expected;
            logic [31:0] unused;
            int          rises;
            int          acknowledge_point;
            bit          acknowledged;
            bit          access_done;
            real         request_ns;
            real         fall_ns;

            written = 32'h5a5a0000 | 32'(point + 1);
            rises = ack_rises;
            access_done = 1'b0;
            acknowledge_point = point - points;
            @(negedge reg_clk);

            // A core_clk period that divides 25 ns leaves the phase fixed, so the search for it
            // gives up after 40 cycles.
            if (acknowledge_point >= 0) begin
                for (int cycle = 0; cycle < 40; cycle++) begin
                    if (core_phase_near((acknowledge_point % CORE_RESET_REQUEST_PHASES + 0.5) / CORE_RESET_REQUEST_PHASES, 0.6)) begin
                        break;
                    end
                    @(negedge reg_clk);
                end
            end
            request_ns = $realtime;
            fork
                begin
                    register_access(1'b1, ADDR_DOPPLER_BASE, written, unused, 1'b1);
                    access_done = 1'b1;
                end
            join_none

            if (acknowledge_point < 0) begin
                #(span_ns * point / points);
                @(posedge core_clk);
                #((0.05 + 0.9 * phase_fraction(point)) * core_period_ns);
            end else begin
                #(acknowledge_ns - (acknowledge_point / CORE_RESET_REQUEST_PHASES + 0.5) * REG_PERIOD_NS);
            end

            // clear of reg_clk edges too, since the pin also clears the register side's copy
            while (reg_edge_near(0.5) || core_phase_near(0.0, 0.5)) begin
                #0.3;
            end
            core_rst_n = 1'b0;
            fall_ns = $realtime - request_ns;
            fork
                repeat (10) @(posedge core_clk);
                begin
                    @(posedge reg_clk);
                    @(negedge reg_clk);
                    acknowledged = ack_rises != rises || reg_ack === 1'b1;
                end
            join
            @(negedge core_clk);
            core_rst_n = 1'b1;
            wait (access_done);

            reg_read(ADDR_DOPPLER_BASE, value);
            expected = acknowledged ? 32'h0 : written;
            if (bad("core_reset") && point == points / 2) begin
                expected = ~expected;
            end
            if (value !== expected) begin
                fail($sformatf("DOPPLER_BASE reads %08h after core_rst_n fell %0.1f ns into its write of %08h (%s), expected %08h",
                               value, fall_ns, written,
                               acknowledged ? string'("acknowledged before the reset") : string'("not yet acknowledged"),
                               expected));
            end
            acknowledged_before += int'(acknowledged);
            performed_after += int'(!acknowledged && value === written);
            undone += int'(!acknowledged && value === 32'h0);
        end
        $display("core-domain resets over %0.1f ns of a write: %0d of %0d writes acknowledged before the reset, %0d performed after it, %0d undone",
                 span_ns, acknowledged_before, total, performed_after, undone);
        if (acknowledged_before == 0 || acknowledged_before == total) begin
            fail("the core resets did not straddle the acknowledge of a write");
        end
    endtask

    // The neighbours case runs from a core reset after the dwell case. Its last pass offers a lag
    // next to list entry 8 while that entry is the only neighbour, so the final list shows the
    // neighbour rule at that entry.
    task automatic run_neighbours_case();
        case_name = "neighbours";
        load_case();
        watchdog_ns += $realtime;
        core_reset_pulse(1'b0);
        run_case_search(1'b1);
    endtask

    // Every confirm dwell chooses its slots afresh. A second E1 search with CONFIRM, in window 1
    // this time, must put its first confirm step where the slot rule for window 1 alone puts
    // candidate 0 (slot 2), whatever slots the first dwell took. The dwell is stopped after
    // that step.
    localparam int SECOND_DWELL_WINDOW = 1;
    localparam int SECOND_DWELL_STEPS = 2;

    task automatic check_second_confirm_dwell();
        longint deadline;
        watchdog_ns = $realtime + 1.2e7;

        // the confirm run rewrites the configuration during the first dwell
        configure_from_case();
        for (int c = 0; c < 16; c++) begin
            candidate_memory[2*c][29:24] = 6'(SECOND_DWELL_WINDOW);
        end
        expected_last_search_step = expected_first_step + SECOND_DWELL_STEPS - 1;
        reg_write(ADDR_WINDOW_FIRST, 32'(SECOND_DWELL_WINDOW));
        start_unmodelled_search();
        $display("second confirm dwell: window %0d, candidate 0 in slot %0d of period %0d", SECOND_DWELL_WINDOW,
                 confirm_slot[0], confirm_first_period);

        // the search, the wait for the first period and the slot, at most
        deadline = now_ps() + longint'(real'(4 * stride + 2 * PERIOD_SAMPLES) * SAMPLE_SPACING * SMP_PERIOD_NS * 1000.0
                                       + REPORT_LATENCY * core_period_ps());
        fork
            begin
                fork
                    wait_for_received(SECOND_DWELL_STEPS + 1);
                    wait_until_ps(deadline);
                join_any
                disable fork;
            end
        join
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        if (received_count < SECOND_DWELL_STEPS + 1) begin
            fail($sformatf("second confirm dwell: %0d packets and no confirm step", received_count));
        end else if (!received_beat0[SECOND_DWELL_STEPS][BIT_CONFIRM]
                     || received_beat0[SECOND_DWELL_STEPS][55:52] != 4'd0) begin
            fail($sformatf("second confirm dwell starts with %s", describe(received_beat0[SECOND_DWELL_STEPS])));
        end
    endtask

    // START clears DONE, the list and the confirm results for the very next access. Only the
    // first read can meet a clear that is still on its way, so each caller puts another of the
    // four registers first.
    localparam int READ_STATUS = 0;
    localparam int READ_CAND_POS = 1;
    localparam int READ_CAND_POWER = 2;
    localparam int READ_CONFIRM = 3;

    task automatic check_start_clear(input int entry, input int first, input string when);
        logic [7:0]  address [4];
        string       name [4];
        logic [31:0] value;
        logic [31:0] expected;
        bit          held;
        address = '{ADDR_STATUS, ADDR_CAND_BASE + 8'(2 * entry), ADDR_CAND_BASE + 8'(2 * entry + 1),
                    ADDR_CONFIRM_BASE + 8'(entry)};
        name = '{"STATUS", $sformatf("CAND_POS %0d", entry), $sformatf("CAND_POWER %0d", entry),
                 $sformatf("CONFIRM %0d", entry)};

        // the search before must have left something to clear in the first register read
        held = (first == READ_CONFIRM) ? confirm_memory[entry][31] : candidate_memory[2*entry][31];
        if (!held) begin
            fail($sformatf("%s held nothing before START %s, so its clear cannot be seen", name[first], when));
        end

        for (int k = 0; k < 4; k++) begin
            int i;
            i = (first + k) % 4;
            expected = (i == READ_STATUS) ? 32'h5 : 32'h0;
            reg_read(address[i], value);
            if (value !== expected) begin
                fail($sformatf("%s reads 0x%08h in access %0d after START %s, expected 0x%08h", name[i], value,
                               k + 1, when, expected));
            end
        end
    endtask

    // START after a finished search, then STOP before the first boundary
    task automatic check_start_after_search(input int entry, input int first);
        logic [31:0] status;
        int          polls;
        requests_allowed = 1'b1;
        request_base = generator_requests;
        rises_base = generator_rises;
        fills_base = generator_fills;
        reg_write(ADDR_CONTROL, CONTROL_START);
        check_start_clear(entry, first, $sformatf("after the %s case", case_name));
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        polls = 0;
        do begin
            reg_read(ADDR_STATUS, status);
            polls++;
        end while (status[0] && polls < 200);
        if (status !== 32'h0) begin
            fail($sformatf("STATUS reads 0x%08h after STOP before the first boundary, expected 0", status));
        end
        repeat (400) @(posedge core_clk);
        check_transfers();
        requests_allowed = 1'b0;
    endtask

    // A restart keeps the list until the first step of the new round starts, and a step still
    // running at the gap may add its offers. Both gaps here come after more than 1,024 contiguous
    // samples, in a search at M = 1 over two windows, so that a clean pass of bin 1 is not the
    // last step. The first gap falls while no step runs, the second 1,000 cycles into that pass.
    task automatic check_list_through_restarts();
        int          kept_between;
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] listed [16];
        int          kept;
        int          index_offset;
        int          clean_boundary;
        int          running_boundary;
        int          running_step;
        int          p;
        watchdog_ns += 3.0e6;
        reg_write(ADDR_PASSES, 32'd1);
        reg_write(ADDR_WINDOW_COUNT, 32'd2);

        // the case's samples once more, so that the list fills with real peaks
        index_offset = data_index - sample_count;
        data_index = 0;
        start_unmodelled_search();
        check_start_clear(0, READ_CAND_POS, "after the restart case");

        // first gap about 250 cycles after step 0 has ended
        wait_after_sample(first_boundary, real'(STEP_CYCLES_MEASURED) + 250.0);
        reg_read(ADDR_STEP_CYCLES_MAX, value);
        reg_read(ADDR_STATUS, status);
        kept = int'(status[8:4]);

        // A sample that the port has just taken can still be lost in the FIFO reset, which the
        // bench would not see, so smp_rst_n falls well clear of a capture.
        align_after_slot(4.25);
        if (value == 0 || kept == 0 || sample_count + 2 >= first_boundary + stride) begin
            fail($sformatf("gap between steps: STEP_CYCLES_MAX %0d and %0d candidates at count %0d, next boundary %0d",
                           value, kept, sample_count, first_boundary + stride));
        end
        lose_sample_slots(2, 0.3);
        check_list_kept(kept, "gap between steps");
        check_list_cleared(kept, "gap between steps");
        kept_between = kept;

        // the round's first clean pass takes bin 0 and the next one bin 1
        clean_boundary = round_first_boundary[$];
        while (clean_boundary - gap_count < SNAPSHOT_SAMPLES) begin
            clean_boundary += stride;
        end
        running_boundary = clean_boundary + stride;
        running_step = round_step[$] + (running_boundary - round_first_boundary[$]) / stride;

        // second gap 1,000 cycles into the pass of bin 1
        wait_after_sample(running_boundary, 100.0);
        for (int c = 0; c < 16; c++) begin
            reg_read(ADDR_CAND_BASE + 8'(2 * c), listed[c]);
        end
        reg_read(ADDR_STATUS, status);
        kept = int'(status[8:4]);
        if (kept == 0) begin
            fail("no candidate after the clean pass of bin 0");
        end
        wait_after_sample(running_boundary, 1000.0);
        align_after_slot(4.25);
        if (sample_count >= running_boundary + stride / 2) begin
            fail($sformatf("second gap at count %0d, too far into the step at %0d", sample_count, running_boundary));
        end
        lose_sample_slots(2, 0.7);
        check_list_kept(kept, "gap in the last clean pass of bin 1");

        // the running step finishes, and only its own offers change the list
        while (packet_of_step(running_step) < 0 && sample_count < round_first_boundary[$] - 40) begin
            @(received_count or sample_count);
        end
        p = packet_of_step(running_step);
        if (p < 0) begin
            fail($sformatf("step %0d, running at the second gap, was not reported before the new round", running_step));
        end else begin
            if (received_beat0[p][47:45] != 3'b000 || !received_beat0[p][BIT_WRITTEN]
                || received_beat0[p][27:22] != 6'd1) begin
                fail($sformatf("step %0d, running at the second gap, did not finish as a clean pass of bin 1: %s",
                               running_step, describe(received_beat0[p])));
            end
            repeat (500) @(posedge core_clk);
            for (int c = 0; c < 16; c++) begin
                bit known;
                reg_read(ADDR_CAND_BASE + 8'(2 * c), value);
                known = !value[31];
                for (int k = 0; k < 16; k++) begin
                    known |= value === listed[k];
                end
                known |= value[29:24] == received_beat0[p][21:16] && value[21:16] == received_beat0[p][27:22];
                if (!known) begin
                    fail($sformatf("CAND_POS %0d reads 0x%08h after the step running at the second gap, which is neither an earlier entry nor in its window and bin",
                                   c, value));
                end
            end
        end
        check_list_cleared(kept, "gap in the last clean pass of bin 1");
        $display("list through restarts: %0d candidates kept over the gap between steps, %0d over the gap in step %0d",
                 kept_between, kept, running_step);

        end_unmodelled_search();
        if (restart_count != 2) begin
            fail($sformatf("%0d packets carry the restart bit after two restarting gaps", restart_count));
        end
        gap_active = 1'b0;
        configure_from_case();
        data_index = sample_count + index_offset;
    endtask

    // The new round is set up at once, but the list keeps at least what it held before the gap.
    task automatic check_list_kept(inout int kept, input string what);
        logic [31:0] status;
        wait_after_sample(gap_count + 1, 1000.0);
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'h5 || int'(status[8:4]) < kept) begin
            fail($sformatf("%s: STATUS reads 0x%08h 1000 cycles after the gap, expected BUSY in phase 1 and at least the %0d candidates from before it",
                           what, status, kept));
        end
        kept = int'(status[8:4]);
    endtask

    // The list is still there just before the new round's first step and empty once it has
    // started. That step spans the gap, so it offers nothing.
    task automatic check_list_cleared(input int kept, input string what);
        logic [31:0] status;
        int          boundary;
        boundary = round_first_boundary[$];
        wait_for_samples(boundary - 4);
        reg_read(ADDR_STATUS, status);
        if (status[3:0] != 4'h5 || int'(status[8:4]) < kept) begin
            fail($sformatf("%s: STATUS reads 0x%08h just before the new round's first boundary %0d, expected BUSY in phase 1 and at least %0d candidates",
                           what, status, boundary, kept));
        end
        wait_after_sample(boundary, 300.0);
        reg_expect(ADDR_STATUS, 32'h5, $sformatf("%s: STATUS after the new round's first step started", what));
        reg_expect(ADDR_CAND_BASE, 32'h0, $sformatf("%s: CAND_POS 0 after the new round's first step started", what));
        reg_expect(ADDR_CAND_BASE + 8'd1, 32'h0,
                   $sformatf("%s: CAND_POWER 0 after the new round's first step started", what));
    endtask

    // A sample gap in the last confirm period, 1,000 cycles into the step of the last slot but
    // one and after the result of the slot before it. The dwell's last step then never starts,
    // and the gap step's result is not computed. The new round's first step takes the place of
    // the model's last packet. It clears the list and the results, and STOP follows while it
    // runs, so the round ends there.
    int          confirm_gap_packet = -1;
    int          confirm_restart_step = -1;

    task automatic plan_confirm_gap();
        int          last;
        logic [63:0] beat0;
        last = packet_total - 1;
        if (packet_total < 3 || !report_memory[2*last][BIT_CONFIRM] || !report_memory[2*(last-1)][BIT_CONFIRM]
            || !report_memory[2*(last-2)][BIT_CONFIRM] || report_memory[0][BIT_CONFIRM]) begin
            fail($sformatf("case %s does not start with a search step and end with three confirm steps", case_name));
            return;
        end
        confirm_gap_packet = last - 1;
        confirm_restart_step = int'(report_memory[2*confirm_gap_packet][15:0]) + 1;

        // first window and bin of the search, flagged as a sample gap, nothing written
        beat0 = '0;
        beat0[15:0] = 16'(confirm_restart_step);
        beat0[27:16] = report_memory[0][27:16];
        beat0[BIT_SAMPLE_GAP] = 1'b1;
        beat0[BIT_RESTART] = 1'b1;
        expected_index.delete(int'(report_memory[2*last][15:0]));
        expected_index[confirm_restart_step] = last;
        report_memory[2*last] = beat0;
        report_memory[2*last+1] = 64'h0;
        lost_confirm_steps = 1;
        stopped_rounds = 1;
        results_cleared = 1'b1;
    endtask

    task automatic confirm_gap_in_last_period();
        int          gap_candidate;
        int          result_candidate;
        int          boundary;
        int          window;
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] expected;
        if (confirm_gap_packet < 0) begin
            return;
        end
        gap_candidate = int'(report_memory[2*confirm_gap_packet][55:52]);
        result_candidate = int'(report_memory[2*(confirm_gap_packet-1)][55:52]);
        wait (search_active);
        boundary = PERIOD_SAMPLES * (confirm_first_period + 24) + CONFIRM_STRIDE * confirm_slot[gap_candidate];
        wait_after_sample(boundary, 500.0);
        reg_read(ADDR_CONFIRM_BASE + 8'(result_candidate), value);
        if (value !== confirm_memory[result_candidate]) begin
            fail($sformatf("CONFIRM %0d reads 0x%08h before the gap, expected 0x%08h, so the gap does not follow its result",
                           result_candidate, value, confirm_memory[result_candidate]));
        end
        wait_after_sample(boundary, 1000.0);
        align_after_slot(4.25);
        lose_sample_slots(2, 0.45, confirm_restart_step);

        // The new round's first replica is requested at once and its second one a few cycles
        // after the first step starts, both for WINDOW_FIRST. STOP leaves the second unused.
        window = int'(report_memory[0][21:16]);
        for (int k = 0; k < 2; k++) begin
            if (replica_start_total > 0 && replica_start_total < 4096) begin
                replica_start_memory[replica_start_total] = 32'(replica_chip_for(window, round_first_boundary[$] + k * stride));
                replica_start_total++;
            end
        end

        // list and results kept up to the new round's first step
        wait_after_sample(gap_count + 1, 1000.0);
        reg_read(ADDR_STATUS, status);
        if (status !== (32'h5 | (32'(candidate_total) << 4))) begin
            fail($sformatf("STATUS reads 0x%08h 1000 cycles after a gap in the confirm dwell, expected 0x%08h",
                           status, 32'h5 | (32'(candidate_total) << 4)));
        end
        reg_expect(ADDR_CONFIRM_BASE + 8'(result_candidate), confirm_memory[result_candidate],
                   $sformatf("CONFIRM %0d after a gap in the confirm dwell", result_candidate));
        wait_for_samples(round_first_boundary[$] - 4);
        reg_expect(ADDR_CONFIRM_BASE + 8'(result_candidate), confirm_memory[result_candidate],
                   $sformatf("CONFIRM %0d just before the restarted round's first boundary %0d", result_candidate,
                             round_first_boundary[$]));

        // cleared once that step has started, with CONFIRM read first
        expected = bad("restart_clear") ? confirm_memory[result_candidate] : 32'h0;
        wait_after_sample(round_first_boundary[$], 300.0);
        reg_expect(ADDR_CONFIRM_BASE + 8'(result_candidate), expected,
                   $sformatf("CONFIRM %0d after the restarted round's first step started", result_candidate));
        reg_expect(ADDR_STATUS, 32'h5, "STATUS after the restarted round's first step started");
        reg_expect(ADDR_CAND_BASE, 32'h0, "CAND_POS 0 after the restarted round's first step started");
        reg_expect(ADDR_CAND_BASE + 8'd1, 32'h0, "CAND_POWER 0 after the restarted round's first step started");
        reg_write(ADDR_CONTROL, CONTROL_STOP);
        if (sample_count + 2 >= round_first_boundary[$] + stride) begin
            fail($sformatf("STOP in the restarted round's first step came at count %0d, its second boundary is %0d",
                           sample_count, round_first_boundary[$] + stride));
        end
        $display("confirm dwell: gap at count %0d in the step of candidate %0d, STOP in the new round's first step at boundary %0d",
                 gap_count, gap_candidate, round_first_boundary[$]);
    endtask

    // The step running at the gap reports normally, with the newest result in beat 1. The new
    // round's first step shows that result cleared.
    task automatic check_confirm_gap_packet();
        int          step;
        int          candidate;
        int          p;
        logic [31:0] result;
        logic [63:0] beat1;
        logic [63:0] expected0;
        logic [63:0] expected1;
        if (confirm_gap_packet < 0) begin
            return;
        end
        step = int'(report_memory[2*confirm_gap_packet][15:0]);
        candidate = int'(report_memory[2*(confirm_gap_packet-1)][55:52]);
        result = confirm_memory[candidate];
        p = packet_of_step(step);
        if (p < 0) begin
            fail($sformatf("step %0d, running at the gap in the confirm dwell, was not reported", step));
        end else begin
            beat1 = received_beat1[p];
            if (!beat1[41] || int'(beat1[40:37]) != candidate || beat1[36:32] != result[28:24]
                || beat1[63:43] != result[20:0]) begin
                fail($sformatf("step %0d, running at the gap, carries result valid %0d candidate %0d rotation %0d magnitude %0d, expected candidate %0d with rotation %0d and magnitude %0d",
                               step, beat1[41], beat1[40:37], beat1[36:32], beat1[63:43], candidate, result[28:24],
                               result[21:0]));
            end
        end

        // the restarted round's first step
        expected0 = report_memory[2*(packet_total-1)];
        expected1 = 64'h0;
        if (bad("restart_clear")) begin
            expected1[63:43] = result[20:0];
            expected1[41] = 1'b1;
            expected1[40:37] = 4'(candidate);
            expected1[36:32] = result[28:24];
        end
        p = packet_of_step(confirm_restart_step);
        if (p < 0) begin
            fail($sformatf("step %0d, the restarted round's first, was not reported", confirm_restart_step));
        end else begin
            beat1 = received_beat1[p];
            if (received_beat0[p] !== expected0) begin
                fail($sformatf("step %0d, the restarted round's first, is %s, expected %s", confirm_restart_step,
                               describe(received_beat0[p]), describe(expected0)));
            end
            if (beat1 !== expected1) begin
                fail($sformatf("step %0d, the restarted round's first, carries result valid %0d candidate %0d rotation %0d magnitude %0d and power %0d, expected valid %0d candidate %0d rotation %0d magnitude %0d and power 0",
                               confirm_restart_step, beat1[41], beat1[40:37], beat1[36:32], beat1[63:43],
                               $signed(beat1[31:0]), expected1[41], expected1[40:37], expected1[36:32],
                               expected1[63:43]));
            end
        end
        if (restart_count != 1) begin
            fail($sformatf("%0d packets carry the restart bit after one gap in the confirm dwell", restart_count));
        end
        gap_active = 1'b0;
        stopped_rounds = 0;
        results_cleared = 1'b0;

        // the next search must not start with a snapshot that spans the gap
        wait_for_samples(gap_count + SNAPSHOT_SAMPLES - stride);
    endtask

    // finish
    task automatic finish_run();
        int total;
        if (finished) begin
            return;
        end
        finished = 1'b1;
        total = failures + monitor_errors + generator_errors;
        if (monitor_broken > cut_packets && test_name != "resets") begin
            $display("BENCH FAIL: %0d packets cut short", monitor_broken);
            total++;
        end
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failed checks in %s", total, test_name);
        end
        $finish;
    endtask

    initial begin : watchdog
        #1;
        forever begin
            #(100000.0);
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
                finish_run();
            end
        end
    end

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("fault=%s", fault_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("bad=%s", bad_check));
        verbose = $test$plusargs("verbose");
        $display("test %s, core_clk period %0.3f ns", test_name, core_period_ns);
        case (test_name)
            "workload": begin
                test_workload();
            end
            "tready": begin
                test_tready();
                check_cut_packet();
            end
            "resets": begin
                test_resets();
            end
            "registers": begin
                test_registers();
                core_reset_sweep(CORE_RESET_POINTS);
            end
            "stride_clamp": begin
                test_stride_clamp();
            end
            "restart": begin
                test_restart();
            end
            "dwell", "flagged_first", "fullscale", "confirm", "l1c": begin
                case_name = (case_name == "") ? test_name : case_name;
                load_case();
                if (test_name == "dwell") begin
                    check_dwell_case();
                end
                if (test_name == "flagged_first") begin
                    check_flagged_first_case();
                    if (fault_name == "last") begin
                        misplaced_request = withheld_request;
                        withheld_request = -1;
                    end
                end
                if (test_name == "fullscale" && stored_passes(configured_passes_in_case()) != PASS_MAX) begin
                    fail($sformatf("fullscale case runs M = %0d, not the largest M", configured_passes_in_case()));
                end
                power_on_reset();
                if (test_name == "confirm") begin
                    plan_confirm_gap();
                    fork
                        rewrite_during_confirm();
                        confirm_gap_in_last_period();
                    join_none
                end
                run_case_search(test_name != "confirm" && fault_name == "");
                if (test_name == "confirm") begin
                    check_confirm_gap_packet();
                    check_confirm_spacing();
                    check_second_confirm_dwell();
                end
                // STOP in a step expects the dwell case's own search state, so it goes
                // ahead of the neighbours case, which starts from a core reset
                if (test_name == "dwell") begin
                    check_stop_in_step();
                    run_neighbours_case();
                    check_start_after_search(0, READ_STATUS);
                end
                if (test_name == "flagged_first") begin
                    if (fault_name == "last") begin
                        check_truncated_replica();
                        check_extended_replica();
                    end else begin
                        check_replica_replaced();
                    end
                end
                if (test_name == "l1c") begin
                    check_window_wrap();
                    check_continuous();
                end
            end
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
            end
        endcase
        finish_run();
    end

    function automatic int stored_passes(input int written);
        int passes;
        passes = written & 8'hff;
        return (passes < 1) ? 1 : (passes > PASS_MAX) ? PASS_MAX : passes;
    endfunction

    function automatic int configured_passes_in_case();
        int passes;
        passes = 4;
        for (int i = 0; i < write_total; i++) begin
            if (write_list[i][39:32] == ADDR_PASSES) begin
                passes = int'(write_list[i][7:0]);
            end
        end
        return passes;
    endfunction

endmodule
