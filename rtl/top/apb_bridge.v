// ============================================================================
// apb_bridge.v  APB slave and handshake into the core clock
// ============================================================================

module apb_bridge (
    // Register port side
    input  wire        pclk,
    input  wire        preset_n,
    input  wire [9:0]  apb_address,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [27:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    // Core side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         access_request,
    output wire        access_write,
    output wire [9:0]  access_address,
    output wire [27:0] access_wdata,
    input  wire        access_done,
    input  wire [27:0] access_rdata
);

    localparam [1:0] PORT_IDLE    = 2'd0;
    localparam [1:0] PORT_REQUEST = 2'd1;
    localparam [1:0] PORT_RELEASE = 2'd2;
    localparam [1:0] PORT_RESPOND = 2'd3;

    localparam [1:0] CORE_RELEASE = 2'd0;
    localparam [1:0] CORE_IDLE    = 2'd1;
    localparam [1:0] CORE_BUSY    = 2'd2;

    reg  request;
    reg  acknowledge;
    wire request_sync;
    wire acknowledge_sync;
    wire core_ready;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    sync_2ff u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    sync_2ff u_acknowledge_sync (
        .clk      (pclk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    sync_2ff u_core_ready_sync (
        .clk      (pclk),
        .async_in (rst_n),
        .sync_out (core_ready)
    );

    // ========================================================================
    // Register port side
    // ========================================================================

    // An access starts only once the core's acknowledge is idle, which also
    // covers the wait after a register-port reset.
    reg  [1:0]  port_state;
    reg  [27:0] read_data;
    reg         failed;
    reg         held_write;
    reg  [9:0]  held_address;
    reg  [27:0] held_wdata;
    wire        hold_clk;
    wire        prdata_clk;
    wire        access_start = (port_state == PORT_IDLE) & apb_psel & ~acknowledge_sync;
    wire        read_capture = (port_state == PORT_REQUEST) & acknowledge_sync & core_ready;
    wire        access_phase = apb_psel & apb_penable;
    wire        read_clear   = (port_state == PORT_RELEASE) & ~acknowledge_sync & access_phase & (failed | ~core_ready);

    always @(posedge pclk) begin
        if (!preset_n) begin
            port_state  <= PORT_IDLE;
            request     <= 1'b0;
            failed      <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (access_start) begin
                        request    <= core_ready;
                        failed     <= ~core_ready;
                        port_state <= core_ready ? PORT_REQUEST : PORT_RELEASE;
                    end
                end
                PORT_REQUEST: begin
                    if (!core_ready) begin
                        request    <= 1'b0;
                        failed     <= 1'b1;
                        port_state <= PORT_RELEASE;
                    end else if (acknowledge_sync) begin
                        request    <= 1'b0;
                        port_state <= PORT_RELEASE;
                    end
                end
                // The response waits for the access phase, so that
                // apb_pready never rises in a setup phase
                PORT_RELEASE: begin
                    if (!core_ready) begin
                        failed <= 1'b1;
                    end
                    if (!acknowledge_sync && access_phase) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= failed | ~core_ready;
                        port_state  <= PORT_RESPOND;
                    end
                end
                default: begin
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                    port_state  <= PORT_IDLE;
                end
            endcase
        end
    end

    clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (access_start),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        held_write   <= apb_pwrite;
        held_address <= apb_address;
        held_wdata   <= apb_pwdata;
    end

    // Read data crosses while the synchronized acknowledge is high
    clock_gate u_prdata_gate (
        .clk         (pclk),
        .enable      (read_capture | read_clear | ~preset_n),
        .test_enable (scan_en),
        .gated_clk   (prdata_clk)
    );

    always @(posedge prdata_clk) begin
        if (!preset_n || read_clear) begin
            read_data <= 28'd0;
        end else begin
            read_data <= access_rdata;
        end
    end

    assign apb_prdata = {4'd0, read_data};

    // ========================================================================
    // Core side
    // ========================================================================

    // After a core reset the request must be seen idle before it is acted on,
    // because the access that it belongs to ends with an error.
    reg [1:0] core_state;

    assign access_write   = held_write;
    assign access_address = held_address;
    assign access_wdata   = held_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_state     <= CORE_RELEASE;
            acknowledge    <= 1'b0;
            access_request <= 1'b0;
        end else begin
            access_request <= 1'b0;
            case (core_state)
                CORE_RELEASE: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end
                CORE_IDLE: begin
                    if (request_sync) begin
                        access_request <= 1'b1;
                        core_state     <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (access_done) begin
                        acknowledge <= 1'b1;
                        core_state  <= CORE_RELEASE;
                    end
                end
                default: begin
                    core_state <= CORE_RELEASE;
                end
            endcase
        end
    end

endmodule
