// ============================================================================
// pea_apb.sv
// APB slave, bridge registers and core clock crossing
// ============================================================================

module pea_apb (
  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,

  // Core access port
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_req,
  output logic        core_write,
  output logic [12:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  localparam logic [12:0] ADDR_ID      = 13'h1000;
  localparam logic [12:0] ADDR_BRIDGE  = 13'h1004;
  localparam logic [12:0] ADDR_STATUS  = 13'h1010;
  localparam logic [12:0] ADDR_CONTROL = 13'h1014;
  localparam logic [31:0] ID_VALUE     = 32'h5045_4131;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_HOLD,
    BUS_LOAD,
    BUS_WAIT
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_LOADED,
    CORE_ACKED
  } core_state_t;

  // pclk domain
  logic        apb_rst_n;
  logic        core_running;
  logic        core_in_reset;
  logic        acknowledge_seen;
  bus_state_t  bus_state;
  bus_state_t  bus_next;
  logic        request;
  logic        request_next;
  logic        start;
  logic        load;
  logic        respond;
  logic        respond_slverr;
  logic [31:0] respond_rdata;
  logic [31:0] local_rdata;
  logic        is_store;
  logic        is_id;
  logic        is_bridge;
  logic        is_status;
  logic        is_control;
  logic        is_core;
  logic        is_local;
  logic        payload_enable;
  logic        payload_clk;
  logic [12:2] payload_addr;
  logic [31:0] payload_wdata;
  logic        payload_write;
  logic        response_enable;
  logic        response_clk;

  // clk domain
  logic        request_seen;
  logic        apb_running;
  core_state_t core_state;
  logic        acknowledge;
  logic        reply_enable;
  logic        reply_clk;
  logic [31:0] reply_rdata;
  logic        reply_err;

  // ==========================================================================
  // APB reset and view of the core side
  // ==========================================================================
  pea_rstsync u_rstsync_apb (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // These two synchronizers are not cleared by presetn, so the view of the
  // core side is already exact in the first cycle after the APB reset.
  pea_sync u_sync_core_reset (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  pea_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign core_in_reset = !core_running;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  assign is_store   = !apb_addr[12];
  assign is_id      = apb_addr[12:2] == ADDR_ID[12:2];
  assign is_bridge  = apb_addr[12:2] == ADDR_BRIDGE[12:2];
  assign is_status  = apb_addr[12:2] == ADDR_STATUS[12:2];
  assign is_control = apb_addr[12:2] == ADDR_CONTROL[12:2];
  assign is_core    = is_store | is_status | is_control;
  assign is_local   = is_id | is_bridge;

  always_comb begin
    local_rdata = '0;
    if (!apb_write && is_id) begin
      local_rdata = ID_VALUE;
    end
    if (!apb_write && is_bridge) begin
      local_rdata[0] = core_in_reset;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer starts at the first edge at which the slave is idle and selected,
  // except in the access cycle that it is answering. A transfer whose setup
  // phase fell into the APB reset therefore starts late instead of hanging.
  assign start = (bus_state == BUS_IDLE) & apb_sel & !(apb_enable & apb_ready);

  always_comb begin
    bus_next       = bus_state;
    request_next   = request;
    load           = 1'b0;
    respond        = 1'b0;
    respond_slverr = 1'b0;
    respond_rdata  = '0;

    // Abandon when the core is seen in reset
    if (bus_state != BUS_IDLE && core_in_reset) begin
      bus_next       = BUS_IDLE;
      request_next   = 1'b0;
      respond        = 1'b1;
      respond_slverr = 1'b1;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (start && !is_core) begin
            respond        = 1'b1;
            respond_slverr = !is_local;
            respond_rdata  = local_rdata;
          end else if (start && core_in_reset) begin
            respond        = 1'b1;
            respond_slverr = 1'b1;
          end else if (start && acknowledge_seen) begin
            bus_next = BUS_HOLD;
          end else if (start) begin
            load     = 1'b1;
            bus_next = BUS_LOAD;
          end
        end

        // Previous handshake still closing on the core side
        BUS_HOLD: begin
          if (!acknowledge_seen) begin
            load     = 1'b1;
            bus_next = BUS_LOAD;
          end
        end

        // The request rises one cycle after the payload is loaded. A presetn
        // assertion near the load edge can leave a partly loaded payload, but
        // never together with a raised request.
        BUS_LOAD: begin
          request_next = 1'b1;
          bus_next     = BUS_WAIT;
        end

        BUS_WAIT: begin
          if (acknowledge_seen) begin
            request_next   = 1'b0;
            bus_next       = BUS_IDLE;
            respond        = 1'b1;
            respond_slverr = reply_err;
            respond_rdata  = (payload_write || reply_err) ? '0 : reply_rdata;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      bus_state <= BUS_IDLE;
      request   <= 1'b0;
      apb_ready <= 1'b0;
    end else begin
      bus_state <= bus_next;
      request   <= request_next;
      apb_ready <= respond;
    end
  end

  // ==========================================================================
  // Payload bank
  // ==========================================================================

  // Not reset by presetn, because a core access may still be using it.
  assign payload_enable = load & apb_rst_n;

  pea_clkgate u_payload_gate (
    .clk         (pclk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_addr  <= apb_addr[12:2];
    payload_wdata <= apb_wdata;
    payload_write <= apb_write;
  end

  assign core_write = payload_write;
  assign core_addr  = {payload_addr, 2'b00};
  assign core_wdata = payload_wdata;

  // ==========================================================================
  // Response bank
  // ==========================================================================

  // Clocked in the response cycle and the one after it to return to 0
  assign response_enable = respond | apb_ready | !apb_rst_n;

  pea_clkgate u_response_gate (
    .clk         (pclk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!apb_rst_n || !respond) begin
      apb_rdata  <= '0;
      apb_slverr <= 1'b0;
    end else begin
      apb_rdata  <= respond_rdata;
      apb_slverr <= respond_slverr;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  pea_sync u_sync_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  pea_sync u_sync_apb_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= CORE_IDLE;
      core_req    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && apb_running) begin
            core_req   <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end

        // The acknowledge is raised early while the APB side is in reset. After
        // its reset that side then waits for this access to finish before it
        // loads a new payload.
        CORE_BUSY: begin
          if (!apb_running) begin
            acknowledge <= 1'b1;
          end
          if (core_ack) begin
            core_state <= CORE_LOADED;
          end
        end

        // The acknowledge rises one cycle after the reply is loaded, so that a
        // core_rst_n assertion cannot raise it over a partly loaded reply.
        CORE_LOADED: begin
          acknowledge <= 1'b1;
          core_state  <= CORE_ACKED;
        end

        CORE_ACKED: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end else if (!apb_running) begin
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Reply bank
  // ==========================================================================
  assign reply_enable = (core_state == CORE_BUSY) & core_ack;

  pea_clkgate u_reply_gate (
    .clk         (clk),
    .enable      (reply_enable),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_rdata <= core_rdata;
    reply_err   <= core_err;
  end

endmodule
