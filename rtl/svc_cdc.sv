// Settings hand-over

module svc_cdc (
    input  logic            fabric_clk,
    input  logic            fabric_rst_n,
    input  logic            request,
    input  logic            request_write,
    input  logic [3:0]      request_index,
    input  logic [31:0]     request_data,
    input  logic [8:0]      coef_address,
    input  logic [15:0]     fabric_ratio,
    input  logic [23:0]     fabric_grid_step,
    input  logic [9:0]      fabric_lead,
    input  logic [15:0]     fabric_ref_skew,
    input  logic [15:0]     fabric_det_skew,
    output logic            done,
    output logic            error,
    output logic [31:0]     response_data,
    output logic            fabric_running,

    input  logic            sample_clk,
    input  logic            sample_reset,
    input  logic            sample_rst_n,
    input  logic            test_enable,
    output logic            running,
    output logic            load,
    output logic [15:0]     ratio,
    output logic [23:0]     grid_step,
    output logic [9:0]      lead,
    output logic [7:0][3:0] skew,
    input  logic            point,
    input  logic            hold_event,
    input  logic            skip_event,
    input  logic            sweep,
    output logic            access_request,
    output logic            access_write,
    output logic [8:0]      access_address,
    output logic [31:0]     access_data,
    input  logic            access_done,
    input  logic [31:0]     access_read_data
);

    localparam logic [3:0] CTRL = 4'd0;
    localparam logic [3:0] STATUS = 4'd1;
    localparam logic [3:0] POINTS = 4'd2;
    localparam logic [3:0] COEF_DATA = 4'd9;
    localparam logic [9:0] LEAD_MAX = 10'd960;
    localparam logic [3:0] SKEW_MAX = 4'd8;

    logic        awake;
    logic        req;
    logic        ack;
    logic        ack_seen;
    logic        start;
    logic        running_seen;
    logic        sample_active;

    logic        held_write;
    logic [3:0]  held_index;
    logic [31:0] held_data;
    logic [8:0]  held_address;
    logic [15:0] held_ratio;
    logic [23:0] held_grid_step;
    logic [9:0]  held_lead;
    logic [31:0] held_skew;

    logic        answer_error;
    logic [31:0] answer_data;

    logic        request_seen;
    logic        fabric_active;
    logic [3:0]  holdoff;
    logic        ready;
    logic        take;
    logic        serve;
    logic        serve_ctrl;
    logic        serve_enable;
    logic        serve_clear;
    logic        serve_coef;
    logic        coef_start;
    logic        busy;
    logic        withdrawn;
    logic        access_finish;
    logic        hold_flag;
    logic        skip_flag;
    logic [31:0] points;
    logic [31:0] status;
    logic        shadow_enable;
    logic        shadow_clock;

    // Fabric side

    // Wait for the acknowledge of the previous request to fall
    // The acknowledge synchroniser clears to 1, so after a fabric reset the first request waits
    // until the sample side has ended the request that the reset withdrew.
    svc_sync #(
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk    (fabric_clk),
        .clear_n(fabric_rst_n),
        .d      (ack),
        .q      (ack_seen)
    );

    assign start = request & ~req & ~ack_seen;
    assign done = req & ack_seen;

    // Mark the end of the fabric reset for the sample side
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            awake <= 1'b0;
        end else begin
            awake <= 1'b1;
        end
    end

    // Raise the request until it is answered
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            req <= 1'b0;
        end else if (start) begin
            req <= 1'b1;
        end else if (done) begin
            req <= 1'b0;
        end
    end

    // Hold the command and settings
    // These registers have no reset and load only when a request starts, so a request that a
    // fabric reset withdraws keeps its data while the sample side may still serve it.
    always_ff @(posedge fabric_clk) begin
        if (start) begin
            held_write <= request_write;
            held_index <= request_index;
            held_data <= request_data;
            held_address <= coef_address;
            held_ratio <= fabric_ratio;
            held_grid_step <= fabric_grid_step;
            held_lead <= fabric_lead;
            held_skew <= {fabric_det_skew, fabric_ref_skew};
        end
    end

    // Capture the answer
    always_ff @(posedge fabric_clk) begin
        if (done) begin
            response_data <= answer_data;
        end
    end

    assign error = answer_error;

    // Return the running state
    // The sample reset pin is taken directly, not the synchronised reset, so that CTRL reads 0
    // within four fabric cycles of the pin falling.
    // Neither synchroniser is cleared by the fabric reset, so that CTRL reads the running state in
    // the first cycle after that reset. Both clocks run during a reset, which refills them.
    svc_sync u_running_sync (
        .clk    (fabric_clk),
        .clear_n(1'b1),
        .d      (running),
        .q      (running_seen)
    );

    svc_sync u_sample_state_sync (
        .clk    (fabric_clk),
        .clear_n(1'b1),
        .d      (sample_rst_n),
        .q      (sample_active)
    );

    assign fabric_running = running_seen & sample_active;

    // Sample side

    // Synchronise the request and the fabric reset state
    svc_sync u_request_sync (
        .clk    (sample_clk),
        .clear_n(1'b1),
        .d      (req),
        .q      (request_seen)
    );

    svc_sync u_fabric_state_sync (
        .clk    (sample_clk),
        .clear_n(1'b1),
        .d      (awake),
        .q      (fabric_active)
    );

    // Hold off new requests after the sample reset
    // The alignment history has no reset and holds the input register's cleared samples for up to
    // eight cycles after the inputs are taken again. A load or a sweep start before they leave its
    // deepest tap would let them reach a phase or a point, so a request waits 12 cycles. A request
    // during the reset is still taken and answered with ERROR.
    localparam logic [3:0] RESET_HOLDOFF = 4'd12;

    always_ff @(posedge sample_clk) begin
        if (sample_reset) begin
            holdoff <= RESET_HOLDOFF;
        end else if (holdoff != '0) begin
            holdoff <= holdoff - 4'd1;
        end
    end

    assign ready = sample_reset | (holdoff == '0);

    // Decode a new request
    assign take = request_seen & ~ack & ~busy & fabric_active & ready;
    assign serve = take & ~sample_reset;
    assign serve_ctrl = serve & held_write & (held_index == CTRL);
    assign serve_enable = serve_ctrl & held_data[0];
    assign serve_clear = serve & held_write & (held_index == STATUS);
    assign serve_coef = serve & (held_index == COEF_DATA);
    assign coef_start = serve_coef & ~running;
    assign access_finish = busy & access_done & ~withdrawn;

    assign status = {28'd0, sweep, running, skip_flag, hold_flag};

    // Answer the request
    // The acknowledge and the answer have no reset. In reset every request is answered with
    // ERROR and has no effect. A coefficient access that finishes at the edge where the reset
    // arrives was served and is answered OKAY.
    always_ff @(posedge sample_clk) begin
        if (!request_seen) begin
            ack <= 1'b0;
        end else if (access_finish) begin
            ack <= 1'b1;
            answer_error <= 1'b0;
            answer_data <= access_read_data;
        end else if (take & ~coef_start) begin
            ack <= 1'b1;
            answer_error <= sample_reset | (serve_coef & running);
            answer_data <= (held_index == POINTS) ? points : status;
        end
    end

    // Run or stop
    always_ff @(posedge sample_clk) begin
        if (sample_reset) begin
            running <= 1'b0;
            load <= 1'b0;
        end else begin
            load <= serve_ctrl;
            if (serve_ctrl) begin
                running <= held_data[0];
            end
        end
    end

    // Issue a coefficient access
    // A request withdrawn by a fabric reset while its access is in flight is marked, so that the
    // access cannot answer a later request.
    always_ff @(posedge sample_clk) begin
        if (sample_reset) begin
            access_request <= 1'b0;
            busy <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            access_request <= coef_start;
            if (coef_start) begin
                busy <= 1'b1;
                withdrawn <= 1'b0;
            end else if (busy & access_done) begin
                busy <= 1'b0;
                withdrawn <= 1'b0;
            end else if (busy & ~request_seen) begin
                withdrawn <= 1'b1;
            end
        end
    end

    assign access_write = held_write;
    assign access_address = held_address;
    assign access_data = held_data;

    // Keep the sticky flags
    // A flag raised in the cycle of its clear stays set.
    always_ff @(posedge sample_clk) begin
        if (sample_reset | serve_enable) begin
            hold_flag <= 1'b0;
            skip_flag <= 1'b0;
        end else begin
            hold_flag <= (hold_flag & ~(serve_clear & held_data[0])) | hold_event;
            skip_flag <= (skip_flag & ~(serve_clear & held_data[1])) | skip_event;
        end
    end

    // Count the points
    always_ff @(posedge sample_clk) begin
        if (sample_reset | serve_enable) begin
            points <= '0;
        end else if (point) begin
            points <= points + 32'd1;
        end
    end

    // Load the shadow settings
    // Only a write of ENABLE = 1 loads them, so points still in flight after a stop keep the lead
    // and skews that they were taken with.
    assign shadow_enable = serve_enable | sample_reset;

    svc_clock_gate u_shadow_gate (
        .clk        (sample_clk),
        .enable     (shadow_enable),
        .test_enable(test_enable),
        .gclk       (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
        if (sample_reset) begin
            ratio <= '0;
            grid_step <= '0;
            lead <= '0;
            skew <= '0;
        end else begin
            ratio <= held_ratio;
            grid_step <= held_grid_step;
            lead <= (held_lead > LEAD_MAX) ? LEAD_MAX : held_lead;
            for (int s = 0; s < 8; s++) begin
                skew[s] <= (held_skew[4*s +: 4] > SKEW_MAX) ? SKEW_MAX : held_skew[4*s +: 4];
            end
        end
    end

endmodule
