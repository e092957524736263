// APB slave and core handshake

module apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  // request toward the core domain
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,

  // core domain signals
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_rst_n,
  input  logic        irq_level,
  output logic        core_ready
);

  logic ack_sync;
  logic ack_seen;
  logic core_reset_held;
  logic irq_sync;
  logic access;

  // Synchronize the core domain signals
  sync_cell u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Stretch every core reset, however short, to two pclk edges after its
  // release, so that an access in flight always sees it. The stretched reset
  // asserts asynchronously and is synchronized again before use as data.
  // The core domain also takes core_ready, and accepts requests only after
  // it has seen it low.
  reset_sync u_core_reset_hold (
    .clk       (pclk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_held)
  );

  sync_cell u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_held),
    .q   (core_ready)
  );

  sync_cell u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // Detect the access phase of a transfer not yet answered
  assign access = apb_sel & apb_enable & ~apb_ready;

  // Raise the request and answer the transfer
  // Answer one edge after the acknowledge arrives, so that a core reset that
  // fell just after the acknowledge was sampled still ends the access with an
  // error. A core leaving a short reset also answers the stale request again
  // around the edge where the acknowledge arrives, and is settled by the next.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      ack_seen <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      ack_seen <= 1'b0;
      if (ack_seen) begin
        apb_ready <= 1'b1;
        apb_slverr <= !core_ready || ack_error;
        apb_rdata <= core_ready ? ack_rdata : '0;
      end else if (!req) begin
        if (access && !core_ready) begin
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata <= '0;
        end else if (access && !ack_sync) begin
          req <= 1'b1;
        end
      end else if (!core_ready) begin
        req <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata <= '0;
      end else if (ack_sync) begin
        req <= 1'b0;
        ack_seen <= 1'b1;
      end
    end
  end

  // Hold the transfer stable while the request is up
  always_ff @(posedge pclk) begin
    if (!req && !ack_seen && access) begin
      req_write <= apb_write;
      req_addr <= apb_addr[11:2];
      req_wdata <= apb_wdata;
    end
  end

  // Register the interrupt. A core reset drops it at once, and the level is
  // not used before the first core reset has ended.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= core_ready && irq_sync;
    end
  end

endmodule
