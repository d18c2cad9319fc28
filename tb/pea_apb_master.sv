// ============================================================================
// pea_apb_master.sv
// APB master and bus monitor
// ============================================================================

`timescale 1ns/1ps

module pea_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [12:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  localparam int IDLE   = 0;
  localparam int SETUP  = 1;
  localparam int ACCESS = 2;
  localparam int ENDED  = 3;

  int          errors;
  bit          checks_on;
  bit          manual;
  bit          busy;
  int          timeout_cycles;
  int          reset_edges;
  int          last_waits;
  realtime     setup_time;
  realtime     end_time;

  bit          request_valid;
  bit          request_write;
  logic [12:0] request_addr;
  logic [31:0] request_wdata;
  int          completed;
  event        transfer_done;
  logic [31:0] result_rdata;
  bit          result_slverr;
  bit          result_ended;

  int          phase;
  int          waits;
  logic [31:0] filler;

  initial begin
    apb_sel        = 1'b0;
    apb_enable     = 1'b0;
    apb_write      = 1'b0;
    apb_addr       = '0;
    apb_wdata      = '0;
    errors         = 0;
    checks_on      = 1'b0;
    manual         = 1'b0;
    busy           = 1'b0;
    timeout_cycles = 400;
    reset_edges    = 0;
    last_waits     = 0;
    setup_time     = 0;
    end_time       = 0;
    request_valid  = 1'b0;
    request_write  = 1'b0;
    request_addr   = '0;
    request_wdata  = '0;
    completed      = 0;
    result_rdata   = '0;
    result_slverr  = 1'b0;
    result_ended   = 1'b0;
    phase          = IDLE;
    waits          = 0;
    filler         = 32'hA5C3_0F1E;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t apb: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Transfer
  // ==========================================================================
  // One transfer at a time. A transfer that meets presetn is dropped and
  // returns with ended = 0. The caller waits on one shared event, because a
  // wait on a local expression costs the simulator a trigger per call site.
  task automatic transfer(input  bit          write,
                          input  logic [12:0] addr,
                          input  logic [31:0] wdata,
                          output logic [31:0] rdata,
                          output bit          slverr,
                          output bit          ended);
    int ticket;
    while (busy)
      @(negedge pclk);
    busy          = 1'b1;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_valid = 1'b1;
    ticket        = completed;
    while (completed == ticket)
      @(transfer_done);
    rdata  = result_rdata;
    slverr = result_slverr;
    ended  = result_ended;
    busy   = 1'b0;
  endtask

  function automatic void complete(bit ended);
    result_ended  = ended;
    result_rdata  = ended ? apb_rdata : '0;
    result_slverr = ended ? apb_slverr : 1'b0;
    last_waits    = waits;
    end_time      = $realtime;
    completed++;
    -> transfer_done;
  endfunction

  function automatic void bus_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  endfunction

  // ==========================================================================
  // Bus engine
  // ==========================================================================
  // The bus changes on the falling edge of pclk and is read there, half a
  // period away from the edges that the slice uses. A request handed over
  // when a transfer ends starts its setup phase at the next falling edge,
  // so transfers can follow back to back.
  always @(negedge pclk) begin
    if (manual) begin
      phase = IDLE;
    end else if (!presetn) begin
      if (phase == SETUP || phase == ACCESS)
        complete(1'b0);
      bus_idle();
      phase = IDLE;
    end else begin
      case (phase)
        SETUP: begin
          apb_enable = 1'b1;
          waits      = 0;
          phase      = ACCESS;
        end
        ACCESS: begin
          waits++;
        end
        default: begin
          if (request_valid) begin
            filler        = pea_tb_pkg::next_random(filler);
            apb_sel       = 1'b1;
            apb_enable    = 1'b0;
            apb_write     = request_write;
            apb_addr      = request_addr;
            apb_wdata     = request_write ? request_wdata : filler;
            setup_time    = $realtime;
            request_valid = 1'b0;
            phase         = SETUP;
          end else begin
            bus_idle();
            phase = IDLE;
          end
        end
      endcase

      if (phase == ACCESS) begin
        if (apb_ready === 1'b1) begin
          complete(1'b1);
          phase = ENDED;
        end else if (waits >= timeout_cycles) begin
          error($sformatf("no apb_ready after %0d cycles at address %h", waits, apb_addr));
          complete(1'b0);
          bus_idle();
          phase = IDLE;
        end
      end
    end
  end

  // ==========================================================================
  // Read held through presetn
  // ==========================================================================
  // The engine drops every transfer while presetn is low. This read is driven
  // past it, with its access phase held for the given cycles, to show that
  // the slice does not answer while in reset.
  task automatic read_in_reset(input  logic [12:0] addr,
                               input  int          cycles,
                               output bit          ready_seen);
    manual     = 1'b1;
    ready_seen = 1'b0;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = addr;
    apb_wdata  = '0;
    @(negedge pclk);
    apb_enable = 1'b1;
    repeat (cycles) begin
      @(negedge pclk);
      if (apb_ready !== 1'b0)
        ready_seen = 1'b1;
    end
    bus_idle();
    manual = 1'b0;
  endtask

  // ==========================================================================
  // Bus monitor
  // ==========================================================================
  always @(posedge pclk) begin
    if (!presetn)
      reset_edges++;
    else
      reset_edges = 0;
  end

  always @(negedge pclk) begin
    if (checks_on) begin
      if (!presetn && reset_edges > 0) begin
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0)
          error($sformatf("outputs not zero in presetn: ready %b slverr %b rdata %h",
                          apb_ready, apb_slverr, apb_rdata));
      end else if (presetn) begin
        if ($isunknown({apb_ready, apb_slverr}))
          error("apb_ready or apb_slverr unknown");
        else if (!apb_ready && (apb_rdata !== '0 || apb_slverr !== 1'b0))
          error($sformatf("rdata %h slverr %b without apb_ready", apb_rdata, apb_slverr));
      end
    end
  end

endmodule
