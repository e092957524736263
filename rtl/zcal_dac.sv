// DAC calibration partition

module zcal_dac
  import zcal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  obs_data,
  input  logic         obs_valid,
  input  logic         obs_start,
  output logic [239:0] trim_value,
  output logic         trim_update,
  input  logic         twd_wr,
  input  logic [7:0]   twd_addr,
  input  logic [63:0]  twd_data,
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_op,
  input  logic [15:0]  cmd_arg,
  output logic         rsp_valid,
  output logic [39:0]  rsp_data,
  output logic         sts_busy,
  output logic         sts_done,
  output logic         sts_error,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic         rst_n_sync;
  logic         reset;

  logic         bank_read_enable;
  logic [6:0]   bank_read_address;
  logic [63:0]  samples;
  logic         valid;
  logic         record_start;
  logic         sample_valid;
  logic         record_last;
  logic [6:0]   sample_index;
  logic         short_record;
  logic         long_record;
  logic         phase_slip;
  logic         new_session;

  logic         fold_enable;
  logic         fold_first;
  logic         fold_half;
  logic [255:0] bank_data;

  logic         correlate;
  logic         correlate_last;
  logic [1:0]   correlate_sweep;
  logic         pass_half;
  logic [4:0]   pass_shift;
  logic         twiddle_read;
  logic [7:0]   twiddle_address;
  logic [63:0]  twiddle_data;
  logic         twiddle_dropped;
  logic         step_load;
  logic [31:0]  step_data;
  logic         correlator_drained;
  logic [959:0] accumulators;

  logic         result_copy;
  logic         cancel;
  logic [20:0]  result_status;
  logic         read_request;
  logic         buffer_full;
  logic         read_outstanding;

  logic         trim_write;
  logic [4:0]   trim_index;
  logic [9:0]   trim_data;
  logic         trim_commit;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Synchronize the reset
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign reset = ~rst_n_sync;

  // Capture the observation stream
  obs_capture u_obs_capture (
    .clk          (clk),
    .reset        (reset),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .obs_start    (obs_start),
    .new_session  (new_session),
    .read_enable  (bank_read_enable),
    .read_address (bank_read_address),
    .samples      (samples),
    .valid        (valid),
    .record_start (record_start),
    .sample_valid (sample_valid),
    .record_last  (record_last),
    .sample_index (sample_index),
    .short_record (short_record),
    .long_record  (long_record),
    .phase_slip   (phase_slip)
  );

  // Fold each lane into its bank
  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    fold_lane u_fold_lane (
      .clk           (clk),
      .reset         (reset),
      .sample        (samples[16*j +: 16]),
      .fold_enable   (fold_enable),
      .fold_first    (fold_first),
      .fold_half     (fold_half),
      .fold_address  (sample_index),
      .read_data     (read_data),
      .read_data_q   (bank_data[64*j +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    bank_ram u_bank_ram (
      .clk           (clk),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // Hold the twiddles of the active tone
  twiddle_ram u_twiddle_ram (
    .clk           (clk),
    .reset         (reset),
    .twd_wr        (twd_wr),
    .twd_addr      (twd_addr),
    .twd_data      (twd_data),
    .busy          (sts_busy),
    .read_enable   (twiddle_read),
    .read_address  (twiddle_address),
    .read_data     (twiddle_data),
    .write_dropped (twiddle_dropped),
    .step_load     (step_load),
    .step_data     (step_data)
  );

  // Correlate the finished half
  correlator u_correlator (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .correlate       (correlate),
    .correlate_last  (correlate_last),
    .correlate_sweep (correlate_sweep),
    .sample_index    (sample_index),
    .pass_half       (pass_half),
    .pass_shift      (pass_shift),
    .bank_data       (bank_data),
    .twiddle_read    (twiddle_read),
    .twiddle_address (twiddle_address),
    .twiddle_data    (twiddle_data),
    .step_load       (step_load),
    .step_data       (step_data),
    .drained         (correlator_drained),
    .accumulators    (accumulators)
  );

  // Sequence commands and passes
  dac_ctrl u_dac_ctrl (
    .clk                (clk),
    .reset              (reset),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_arg            (cmd_arg),
    .valid              (valid),
    .record_start       (record_start),
    .sample_valid       (sample_valid),
    .record_last        (record_last),
    .short_record       (short_record),
    .long_record        (long_record),
    .phase_slip         (phase_slip),
    .twiddle_dropped    (twiddle_dropped),
    .correlator_drained (correlator_drained),
    .buffer_full        (buffer_full),
    .read_outstanding   (read_outstanding),
    .trim_write         (trim_write),
    .trim_index         (trim_index),
    .trim_data          (trim_data),
    .trim_commit        (trim_commit),
    .fold_enable        (fold_enable),
    .fold_first         (fold_first),
    .fold_half          (fold_half),
    .correlate          (correlate),
    .correlate_last     (correlate_last),
    .correlate_sweep    (correlate_sweep),
    .pass_half          (pass_half),
    .pass_shift         (pass_shift),
    .new_session        (new_session),
    .cancel             (cancel),
    .result_copy        (result_copy),
    .result_status      (result_status),
    .read_request       (read_request),
    .sts_busy           (sts_busy),
    .sts_done           (sts_done),
    .sts_error          (sts_error)
  );

  // Buffer the results of a pass
  result_buffer u_result_buffer (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .copy             (result_copy),
    .cancel           (cancel),
    .status           (result_status),
    .accumulators     (accumulators),
    .read_request     (read_request),
    .full             (buffer_full),
    .read_outstanding (read_outstanding),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data)
  );

  // Hold the trims
  trim_regs u_trim_regs (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .write_enable (trim_write),
    .write_index  (trim_index),
    .write_value  (trim_data),
    .commit       (trim_commit),
    .trim_value   (trim_value),
    .trim_update  (trim_update)
  );

endmodule
