// Register port: four-phase handshake in reg_clk, toggle crossing into core_clk.
// The reg_clk half holds address, data and direction for the whole access and
// flips a request toggle; the core half serves it and flips an acknowledge
// toggle back once the register file is done. We reset the core half
// synchronously from reg_rst_n, brought into core_clk for assertion and release,
// and never with core_rst_n, so that a reset of either side alone can neither
// replay an access nor acknowledge one that was not performed. A core reset
// holds off service via core_ready, and an access that it undid is requested again.
module acq_reg_port (
    // register side
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        test_mode,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // core side
    input  logic        clk,
    input  logic        handshake_rst_n,
    input  logic        core_rst_in_n,
    input  logic        core_ready,
    output logic        access_valid,
    output logic        access_we,
    output logic [7:0]  access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    // reg_clk port flops
    logic        req_port;
    logic        we_port;
    logic [7:0]  address_port;
    logic [31:0] wdata_port;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            req_port     <= 1'b0;
            we_port      <= 1'b0;
            address_port <= '0;
            wdata_port   <= '0;
        end else begin
            req_port     <= reg_req;
            we_port      <= reg_we;
            address_port <= reg_addr;
            wdata_port   <= reg_wdata;
        end
    end

    // reg_clk handshake
    logic        request_toggle;
    logic        waiting;
    logic        held_we;
    logic [7:0]  held_address;
    logic [31:0] held_wdata;
    logic        acknowledge_sync;
    logic        core_ready_sync;
    logic [31:0] core_rdata;
    logic        acknowledge_toggle;

    // The acknowledge toggle takes one stage more than a plain synchronizer, as
    // core_ready_sync takes one to become core_ready_stages[0] below.
    logic acknowledge_crossed;

    sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_crossed)
    );

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            acknowledge_sync <= 1'b0;
        end else begin
            acknowledge_sync <= acknowledge_crossed;
        end
    end

    // The core reset pin clears this at once and releases it two reg_clk
    // cycles later. It changes between reg_clk edges when the core reset
    // asserts, so the handshake flops take it only after one more stage.
    reset_sync u_core_ready_sync (
        .clk       (reg_clk),
        .rst_in_n  (core_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (core_ready_sync)
    );

    // The held-off state changes only at reg_clk edges. We take the core as
    // ready one reg_clk cycle after core_ready_stages[0]: a core reset can be
    // shorter than a reg_clk cycle, and an acknowledge flipped just before it
    // then reaches acknowledge_sync at the same edge as the release reaches
    // core_ready_stages[0].
    logic [1:0] core_ready_stages;
    logic       core_serving;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            core_ready_stages <= '0;
        end else begin
            core_ready_stages <= {core_ready_stages[0], core_ready_sync};
        end
    end

    assign core_serving = core_ready_stages[0] && core_ready_stages[1];

    logic take;

    assign take = !waiting && !reg_ack && req_port;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request_toggle <= 1'b0;
            waiting        <= 1'b0;
            reg_ack        <= 1'b0;
            reg_rdata      <= '0;
        end else begin
            if (take) begin
                request_toggle <= ~request_toggle;
                waiting        <= 1'b1;
            end

            // An acknowledge that arrives while the core is held off comes from an
            // access performed before the core reset, which the reset undid. We raise
            // the request again, so the access is performed on the reset values and
            // only that one is acknowledged.
            if (waiting && acknowledge_sync == request_toggle) begin
                if (core_serving) begin
                    waiting   <= 1'b0;
                    reg_ack   <= 1'b1;
                    reg_rdata <= core_rdata;
                end else begin
                    request_toggle <= ~request_toggle;
                end
            end

            if (reg_ack && !req_port) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // The held fields have no reset. The core half can still serve the access for
    // a few cycles after reg_rst_n falls, and a cleared field would turn it into a
    // write of other data or to another register.
    always_ff @(posedge reg_clk) begin
        if (take) begin
            held_we      <= we_port;
            held_address <= address_port;
            held_wdata   <= wdata_port;
        end
    end

    // The request toggle takes three stages, one more than handshake_rst_n, so the
    // core half is in reset before a toggle flipped by reg_rst_n reaches it.
    logic [2:0] request_stages;
    logic       request_sync;

    always_ff @(posedge clk) begin
        request_stages <= {request_stages[1:0], request_toggle};
    end

    assign request_sync = request_stages[2];

    // core half
    logic       seen_toggle;
    logic       issued;
    logic       pending;
    logic       issue;
    logic       core_ready_core;

    // core_ready falls between clk edges when the core reset asserts, and this
    // half is not reset by it, so it is taken through one stage first. An access
    // issued in that cycle meets the register file in reset, gets no
    // access_done, and goes out again after the reset.
    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            core_ready_core <= 1'b0;
        end else begin
            core_ready_core <= core_ready;
        end
    end

    assign pending = seen_toggle != acknowledge_toggle;
    assign issue   = core_ready_core && pending && !issued;

    // An access cut off by a core reset never returns access_done, so issued
    // is dropped while the core is in reset and the access goes out again
    // afterwards. The register file performs a write in the same edge at which
    // we take its access_done, so a write is never performed without its
    // acknowledge toggle.
    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            seen_toggle        <= 1'b0;
            acknowledge_toggle <= 1'b0;
            issued             <= 1'b0;
            access_valid       <= 1'b0;
        end else begin
            if (request_sync != seen_toggle && !pending) begin
                seen_toggle <= request_sync;
            end

            access_valid <= issue;

            if (!core_ready_core) begin
                issued <= 1'b0;
            end else if (issue) begin
                issued <= 1'b1;
            end else if (issued && access_done) begin
                issued             <= 1'b0;
                acknowledge_toggle <= seen_toggle;
            end
        end
    end

    // read data, used by the register side only after the acknowledge toggle
    always_ff @(posedge clk) begin
        if (issued && access_done) begin
            core_rdata <= access_rdata;
        end
    end

    // Held fields cross unsynchronized. They are stable from before the
    // request toggle until the acknowledge, and access_valid qualifies them.
    assign access_we      = held_we;
    assign access_address = held_address;
    assign access_wdata   = held_wdata;

endmodule
