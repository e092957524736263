// Zojila-CAL top level

module zcal_top
  import zcal_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // APB slave
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         irq,

  // training tone request
  output logic [2:0]   tone_select,
  output logic         tone_enable,

  // observation streams
  input  logic [63:0]  obs0_data,
  input  logic         obs0_valid,
  input  logic         obs0_start,
  input  logic [63:0]  obs1_data,
  input  logic         obs1_valid,
  input  logic         obs1_start,
  input  logic [63:0]  obs2_data,
  input  logic         obs2_valid,
  input  logic         obs2_start,
  input  logic [63:0]  obs3_data,
  input  logic         obs3_valid,
  input  logic         obs3_start,

  // trims
  output logic [239:0] trim0_value,
  output logic         trim0_update,
  output logic [239:0] trim1_value,
  output logic         trim1_update,
  output logic [239:0] trim2_value,
  output logic         trim2_update,
  output logic [239:0] trim3_value,
  output logic         trim3_update,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]  scan_out
);

  // Resets. The synchronized core reset is also the input of the partitions'
  // and the bridge's own synchronizers.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic apb_rst_n;

  // APB handshake
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_level;
  logic        bridge_ready;

  // Configuration
  logic [4:0]      avg_shift;
  logic [3:0]      settle;
  logic [2:0]      perturb;
  logic [3:0]      loop_gain;
  logic [3:0]      num_tones;
  logic [7:0]      iter_limit;
  logic [31:0]     threshold;
  logic [7:0][7:0] tone_bin;
  logic [2:0]      test_tone;
  logic [15:0]     pass_time;
  logic [3:0]      repeat_limit;

  // Commands and status
  logic            start_run;
  logic            start_measure;
  logic            start_commit;
  logic            start_twiddle;
  logic            clear_errors;
  logic            clear_done;
  logic            busy;
  logic            done;
  logic            converged;
  logic            limit;
  logic            aborted;
  logic [3:0]      abort_dac;
  logic [7:0]      iterations;
  logic [7:0]      repeats;
  logic [9:0]      pass_cycles;

  // Trim registers
  logic             regs_trim_write;
  logic [6:0]       regs_trim_write_index;
  logic [9:0]       regs_trim_write_value;
  logic [4:0]       regs_trim_index;
  logic             trim_group_free;
  logic             solver_trim_write;
  logic [6:0]       solver_trim_write_index;
  logic [9:0]       solver_trim_write_value;
  logic [4:0]       solver_trim_index;
  logic             solver_trim_busy;
  logic [4:0]       seq_trim_index;
  logic             seq_trim_busy;
  logic [4:0]       trim_group_index;
  logic [3:0][9:0]  trim_group_value;
  logic             trim_write;
  logic [6:0]       trim_write_index;
  logic [9:0]       trim_write_value;

  // Measurement store
  logic [3:0]       regs_store_enable;
  logic [7:0]       regs_store_addr;
  logic [3:0]       gather_store_enable;
  logic             gather_store_write;
  logic [7:0]       gather_store_addr;
  logic [63:0]      gather_store_wdata;
  logic [3:0]       cmac_store_enable;
  logic [7:0]       cmac_store_addr;
  logic [3:0]       store_enable;
  logic [3:0]       store_write;
  logic [7:0]       store_addr [4];
  logic [3:0][63:0] store_rdata;

  // Sequencer, twiddles, gather, solve
  logic [3:0]       cmd_valid;
  logic [3:0]       cmd_op;
  logic [3:0][15:0] cmd_arg;
  logic             twiddle_start;
  logic [7:0]       twiddle_bin;
  logic             twiddle_done;
  logic             twd_wr;
  logic [7:0]       twd_addr;
  logic [63:0]      twd_data;
  logic             gather_start;
  logic [1:0]       gather_dac;
  logic [2:0]       gather_tone;
  logic [2:0]       gather_pass;
  logic             gather_cancel;
  logic             gather_done;
  logic             gather_bad;
  logic             gather_pass_cycles_valid;
  logic [9:0]       gather_pass_cycles;
  logic             solver_start;
  logic             solver_prepare;
  logic             solver_done;
  logic             solver_converged;
  logic             cmac_start;
  logic             cmac_scale;
  logic [1:0]       cmac_dac;
  logic [2:0]       cmac_subdac;
  logic             cmac_done;
  logic [5:0][39:0] cmac_matrix;
  logic [2:0][39:0] cmac_target;
  logic [39:0]      cmac_energy;
  logic             cmac_multiply_issue;
  logic [17:0]      cmac_multiply_a;
  logic [18:0]      cmac_multiply_b;
  logic             solver_multiply_issue;
  logic [17:0]      solver_multiply_a;
  logic [18:0]      solver_multiply_b;
  logic [36:0]      product;
  logic [3:0][31:0] residual;
  logic [3:0][23:0] clamp;
  logic [31:0]      singular;

  // Partition buses, top side
  logic [3:0]       rsp_valid;
  logic [3:0][39:0] rsp_data;
  logic [3:0]       sts_busy;
  logic [3:0]       sts_done;
  logic [3:0]       sts_error;

  // Partition buses, partition side
  logic             dac_cmd_valid [4];
  logic [3:0]       dac_cmd_op [4];
  logic [15:0]      dac_cmd_arg [4];
  logic             dac_twd_wr [4];
  logic [7:0]       dac_twd_addr [4];
  logic [63:0]      dac_twd_data [4];
  logic             dac_rsp_valid [4];
  logic [39:0]      dac_rsp_data [4];
  logic             dac_sts_busy [4];
  logic             dac_sts_done [4];
  logic             dac_sts_error [4];

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // APB side
  apb_bridge u_bridge (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .core_rst_n (core_rst_n),
    .irq_level  (irq_level),
    .core_ready (bridge_ready)
  );

  // Registers
  cal_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .irq_level        (irq_level),
    .bridge_ready     (bridge_ready),
    .avg_shift        (avg_shift),
    .settle           (settle),
    .perturb          (perturb),
    .loop_gain        (loop_gain),
    .num_tones        (num_tones),
    .iter_limit       (iter_limit),
    .threshold        (threshold),
    .tone_bin         (tone_bin),
    .test_tone        (test_tone),
    .pass_time        (pass_time),
    .repeat_limit     (repeat_limit),
    .start_run        (start_run),
    .start_measure    (start_measure),
    .start_commit     (start_commit),
    .start_twiddle    (start_twiddle),
    .clear_errors     (clear_errors),
    .clear_done       (clear_done),
    .busy             (busy),
    .done             (done),
    .converged        (converged),
    .limit            (limit),
    .aborted          (aborted),
    .abort_dac        (abort_dac),
    .iterations       (iterations),
    .repeats          (repeats),
    .pass_cycles      (pass_cycles),
    .dac_error        (sts_error),
    .residual         (residual),
    .clamp            (clamp),
    .singular         (singular),
    .trim_write       (regs_trim_write),
    .trim_write_index (regs_trim_write_index),
    .trim_write_value (regs_trim_write_value),
    .trim_group_index (regs_trim_index),
    .trim_group_value (trim_group_value),
    .trim_group_free  (trim_group_free),
    .store_enable     (regs_store_enable),
    .store_addr       (regs_store_addr),
    .store_rdata      (store_rdata)
  );

  // Trims, written by the registers between runs and by the solver in a run
  assign trim_write = regs_trim_write | solver_trim_write;
  assign trim_write_index = solver_trim_write ? solver_trim_write_index : regs_trim_write_index;
  assign trim_write_value = solver_trim_write ? solver_trim_write_value : regs_trim_write_value;

  // Give the read port to the run first. Register reads wait for a free cycle.
  assign trim_group_free = !solver_trim_busy && !seq_trim_busy;

  always_comb begin
    if (solver_trim_busy) begin
      trim_group_index = solver_trim_index;
    end else if (seq_trim_busy) begin
      trim_group_index = seq_trim_index;
    end else begin
      trim_group_index = regs_trim_index;
    end
  end

  trim_file u_trims (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .write_enable (trim_write),
    .write_index  (trim_write_index),
    .write_value  (trim_write_value),
    .group_index  (trim_group_index),
    .group_value  (trim_group_value)
  );

  // Sequencer
  cal_seq u_seq (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .start_run                (start_run),
    .start_measure            (start_measure),
    .start_commit             (start_commit),
    .start_twiddle            (start_twiddle),
    .clear_errors             (clear_errors),
    .clear_done               (clear_done),
    .avg_shift                (avg_shift),
    .settle                   (settle),
    .perturb                  (perturb),
    .num_tones                (num_tones),
    .iter_limit               (iter_limit),
    .tone_bin                 (tone_bin),
    .test_tone                (test_tone),
    .pass_time                (pass_time),
    .repeat_limit             (repeat_limit),
    .busy                     (busy),
    .done                     (done),
    .converged                (converged),
    .limit                    (limit),
    .aborted                  (aborted),
    .abort_dac                (abort_dac),
    .iterations               (iterations),
    .repeats                  (repeats),
    .pass_cycles              (pass_cycles),
    .tone_select              (tone_select),
    .tone_enable              (tone_enable),
    .cmd_valid                (cmd_valid),
    .cmd_op                   (cmd_op),
    .cmd_arg                  (cmd_arg),
    .sts_busy                 (sts_busy),
    .sts_done                 (sts_done),
    .twiddle_start            (twiddle_start),
    .twiddle_bin              (twiddle_bin),
    .twiddle_done             (twiddle_done),
    .gather_start             (gather_start),
    .gather_dac               (gather_dac),
    .gather_tone              (gather_tone),
    .gather_pass              (gather_pass),
    .gather_cancel            (gather_cancel),
    .gather_done              (gather_done),
    .gather_bad               (gather_bad),
    .gather_pass_cycles_valid (gather_pass_cycles_valid),
    .gather_pass_cycles       (gather_pass_cycles),
    .solver_start             (solver_start),
    .solver_prepare           (solver_prepare),
    .solver_done              (solver_done),
    .solver_converged         (solver_converged),
    .trim_group_index         (seq_trim_index),
    .trim_group_busy          (seq_trim_busy),
    .trim_group_value         (trim_group_value)
  );

  // Twiddle words for all partitions
  twiddle_gen u_twiddle (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (twiddle_start),
    .bin      (twiddle_bin),
    .twd_wr   (twd_wr),
    .twd_addr (twd_addr),
    .twd_data (twd_data),
    .done     (twiddle_done)
  );

  // Result gather
  gather u_gather (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start             (gather_start),
    .cancel            (gather_cancel),
    .dac               (gather_dac),
    .tone              (gather_tone),
    .pass              (gather_pass),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .done              (gather_done),
    .bad               (gather_bad),
    .pass_cycles_valid (gather_pass_cycles_valid),
    .pass_cycles       (gather_pass_cycles),
    .store_enable      (gather_store_enable),
    .store_write       (gather_store_write),
    .store_addr        (gather_store_addr),
    .store_wdata       (gather_store_wdata),
    .store_rdata       (store_rdata)
  );

  // Normal equations and solve
  cmac u_cmac (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start          (cmac_start),
    .dac            (cmac_dac),
    .subdac         (cmac_subdac),
    .num_tones      (num_tones),
    .scale          (cmac_scale),
    .done           (cmac_done),
    .store_enable   (cmac_store_enable),
    .store_addr     (cmac_store_addr),
    .store_rdata    (store_rdata),
    .multiply_issue (cmac_multiply_issue),
    .multiply_a     (cmac_multiply_a),
    .multiply_b     (cmac_multiply_b),
    .product        (product),
    .matrix         (cmac_matrix),
    .target         (cmac_target),
    .energy         (cmac_energy)
  );

  solver u_solver (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .start            (solver_start),
    .prepare          (solver_prepare),
    .perturb          (perturb),
    .loop_gain        (loop_gain),
    .threshold        (threshold),
    .done             (solver_done),
    .converged        (solver_converged),
    .cmac_start       (cmac_start),
    .cmac_scale       (cmac_scale),
    .cmac_dac         (cmac_dac),
    .cmac_subdac      (cmac_subdac),
    .cmac_done        (cmac_done),
    .matrix           (cmac_matrix),
    .target           (cmac_target),
    .energy           (cmac_energy),
    .multiply_issue   (solver_multiply_issue),
    .multiply_a       (solver_multiply_a),
    .multiply_b       (solver_multiply_b),
    .product          (product),
    .trim_group_index (solver_trim_index),
    .trim_group_busy  (solver_trim_busy),
    .trim_group_value (trim_group_value),
    .trim_write       (solver_trim_write),
    .trim_write_index (solver_trim_write_index),
    .trim_write_value (solver_trim_write_value),
    .residual         (residual),
    .clamp            (clamp),
    .singular         (singular)
  );

  // One multiplier, used in turn by the multiply-accumulate and the solver
  multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .cmac_issue   (cmac_multiply_issue),
    .cmac_a       (cmac_multiply_a),
    .cmac_b       (cmac_multiply_b),
    .solver_issue (solver_multiply_issue),
    .solver_a     (solver_multiply_a),
    .solver_b     (solver_multiply_b),
    .product      (product)
  );

  // Share each store between the gather, the solve and the registers, which
  // never use it at the same time
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_enable[s] = gather_store_enable[s] | cmac_store_enable[s] | regs_store_enable[s];
      store_write[s] = gather_store_enable[s] & gather_store_write;
      store_addr[s] = '0;
      if (gather_store_enable[s]) begin
        store_addr[s] = store_addr[s] | gather_store_addr;
      end
      if (cmac_store_enable[s]) begin
        store_addr[s] = store_addr[s] | cmac_store_addr;
      end
      if (regs_store_enable[s]) begin
        store_addr[s] = store_addr[s] | regs_store_addr;
      end
    end
  end

  meas_ram u_meas0 (
    .clk          (clk),
    .enable       (store_enable[0]),
    .write_enable (store_write[0]),
    .address      (store_addr[0]),
    .write_data   (gather_store_wdata),
    .read_data    (store_rdata[0])
  );

  meas_ram u_meas1 (
    .clk          (clk),
    .enable       (store_enable[1]),
    .write_enable (store_write[1]),
    .address      (store_addr[1]),
    .write_data   (gather_store_wdata),
    .read_data    (store_rdata[1])
  );

  meas_ram u_meas2 (
    .clk          (clk),
    .enable       (store_enable[2]),
    .write_enable (store_write[2]),
    .address      (store_addr[2]),
    .write_data   (gather_store_wdata),
    .read_data    (store_rdata[2])
  );

  meas_ram u_meas3 (
    .clk          (clk),
    .enable       (store_enable[3]),
    .write_enable (store_write[3]),
    .address      (store_addr[3]),
    .write_data   (gather_store_wdata),
    .read_data    (store_rdata[3])
  );

  // Bus pipelines in the south strip
  bus_pipe u_pipe0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .top_cmd_valid (cmd_valid[0]),
    .top_cmd_op    (cmd_op),
    .top_cmd_arg   (cmd_arg[0]),
    .top_twd_wr    (twd_wr),
    .top_twd_addr  (twd_addr),
    .top_twd_data  (twd_data),
    .top_rsp_valid (rsp_valid[0]),
    .top_rsp_data  (rsp_data[0]),
    .top_sts_busy  (sts_busy[0]),
    .top_sts_done  (sts_done[0]),
    .top_sts_error (sts_error[0]),
    .dac_cmd_valid (dac_cmd_valid[0]),
    .dac_cmd_op    (dac_cmd_op[0]),
    .dac_cmd_arg   (dac_cmd_arg[0]),
    .dac_twd_wr    (dac_twd_wr[0]),
    .dac_twd_addr  (dac_twd_addr[0]),
    .dac_twd_data  (dac_twd_data[0]),
    .dac_rsp_valid (dac_rsp_valid[0]),
    .dac_rsp_data  (dac_rsp_data[0]),
    .dac_sts_busy  (dac_sts_busy[0]),
    .dac_sts_done  (dac_sts_done[0]),
    .dac_sts_error (dac_sts_error[0])
  );

  bus_pipe u_pipe1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .top_cmd_valid (cmd_valid[1]),
    .top_cmd_op    (cmd_op),
    .top_cmd_arg   (cmd_arg[1]),
    .top_twd_wr    (twd_wr),
    .top_twd_addr  (twd_addr),
    .top_twd_data  (twd_data),
    .top_rsp_valid (rsp_valid[1]),
    .top_rsp_data  (rsp_data[1]),
    .top_sts_busy  (sts_busy[1]),
    .top_sts_done  (sts_done[1]),
    .top_sts_error (sts_error[1]),
    .dac_cmd_valid (dac_cmd_valid[1]),
    .dac_cmd_op    (dac_cmd_op[1]),
    .dac_cmd_arg   (dac_cmd_arg[1]),
    .dac_twd_wr    (dac_twd_wr[1]),
    .dac_twd_addr  (dac_twd_addr[1]),
    .dac_twd_data  (dac_twd_data[1]),
    .dac_rsp_valid (dac_rsp_valid[1]),
    .dac_rsp_data  (dac_rsp_data[1]),
    .dac_sts_busy  (dac_sts_busy[1]),
    .dac_sts_done  (dac_sts_done[1]),
    .dac_sts_error (dac_sts_error[1])
  );

  bus_pipe u_pipe2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .top_cmd_valid (cmd_valid[2]),
    .top_cmd_op    (cmd_op),
    .top_cmd_arg   (cmd_arg[2]),
    .top_twd_wr    (twd_wr),
    .top_twd_addr  (twd_addr),
    .top_twd_data  (twd_data),
    .top_rsp_valid (rsp_valid[2]),
    .top_rsp_data  (rsp_data[2]),
    .top_sts_busy  (sts_busy[2]),
    .top_sts_done  (sts_done[2]),
    .top_sts_error (sts_error[2]),
    .dac_cmd_valid (dac_cmd_valid[2]),
    .dac_cmd_op    (dac_cmd_op[2]),
    .dac_cmd_arg   (dac_cmd_arg[2]),
    .dac_twd_wr    (dac_twd_wr[2]),
    .dac_twd_addr  (dac_twd_addr[2]),
    .dac_twd_data  (dac_twd_data[2]),
    .dac_rsp_valid (dac_rsp_valid[2]),
    .dac_rsp_data  (dac_rsp_data[2]),
    .dac_sts_busy  (dac_sts_busy[2]),
    .dac_sts_done  (dac_sts_done[2]),
    .dac_sts_error (dac_sts_error[2])
  );

  bus_pipe u_pipe3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .top_cmd_valid (cmd_valid[3]),
    .top_cmd_op    (cmd_op),
    .top_cmd_arg   (cmd_arg[3]),
    .top_twd_wr    (twd_wr),
    .top_twd_addr  (twd_addr),
    .top_twd_data  (twd_data),
    .top_rsp_valid (rsp_valid[3]),
    .top_rsp_data  (rsp_data[3]),
    .top_sts_busy  (sts_busy[3]),
    .top_sts_done  (sts_done[3]),
    .top_sts_error (sts_error[3]),
    .dac_cmd_valid (dac_cmd_valid[3]),
    .dac_cmd_op    (dac_cmd_op[3]),
    .dac_cmd_arg   (dac_cmd_arg[3]),
    .dac_twd_wr    (dac_twd_wr[3]),
    .dac_twd_addr  (dac_twd_addr[3]),
    .dac_twd_data  (dac_twd_data[3]),
    .dac_rsp_valid (dac_rsp_valid[3]),
    .dac_rsp_data  (dac_rsp_data[3]),
    .dac_sts_busy  (dac_sts_busy[3]),
    .dac_sts_done  (dac_sts_done[3]),
    .dac_sts_error (dac_sts_error[3])
  );

  // Partitions
  zcal_dac u_dac0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .obs_data    (obs0_data),
    .obs_valid   (obs0_valid),
    .obs_start   (obs0_start),
    .trim_value  (trim0_value),
    .trim_update (trim0_update),
    .twd_wr      (dac_twd_wr[0]),
    .twd_addr    (dac_twd_addr[0]),
    .twd_data    (dac_twd_data[0]),
    .cmd_valid   (dac_cmd_valid[0]),
    .cmd_op      (dac_cmd_op[0]),
    .cmd_arg     (dac_cmd_arg[0]),
    .rsp_valid   (dac_rsp_valid[0]),
    .rsp_data    (dac_rsp_data[0]),
    .sts_busy    (dac_sts_busy[0]),
    .sts_done    (dac_sts_done[0]),
    .sts_error   (dac_sts_error[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  zcal_dac u_dac1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .obs_data    (obs1_data),
    .obs_valid   (obs1_valid),
    .obs_start   (obs1_start),
    .trim_value  (trim1_value),
    .trim_update (trim1_update),
    .twd_wr      (dac_twd_wr[1]),
    .twd_addr    (dac_twd_addr[1]),
    .twd_data    (dac_twd_data[1]),
    .cmd_valid   (dac_cmd_valid[1]),
    .cmd_op      (dac_cmd_op[1]),
    .cmd_arg     (dac_cmd_arg[1]),
    .rsp_valid   (dac_rsp_valid[1]),
    .rsp_data    (dac_rsp_data[1]),
    .sts_busy    (dac_sts_busy[1]),
    .sts_done    (dac_sts_done[1]),
    .sts_error   (dac_sts_error[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  zcal_dac u_dac2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .obs_data    (obs2_data),
    .obs_valid   (obs2_valid),
    .obs_start   (obs2_start),
    .trim_value  (trim2_value),
    .trim_update (trim2_update),
    .twd_wr      (dac_twd_wr[2]),
    .twd_addr    (dac_twd_addr[2]),
    .twd_data    (dac_twd_data[2]),
    .cmd_valid   (dac_cmd_valid[2]),
    .cmd_op      (dac_cmd_op[2]),
    .cmd_arg     (dac_cmd_arg[2]),
    .rsp_valid   (dac_rsp_valid[2]),
    .rsp_data    (dac_rsp_data[2]),
    .sts_busy    (dac_sts_busy[2]),
    .sts_done    (dac_sts_done[2]),
    .sts_error   (dac_sts_error[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  zcal_dac u_dac3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .obs_data    (obs3_data),
    .obs_valid   (obs3_valid),
    .obs_start   (obs3_start),
    .trim_value  (trim3_value),
    .trim_update (trim3_update),
    .twd_wr      (dac_twd_wr[3]),
    .twd_addr    (dac_twd_addr[3]),
    .twd_data    (dac_twd_data[3]),
    .cmd_valid   (dac_cmd_valid[3]),
    .cmd_op      (dac_cmd_op[3]),
    .cmd_arg     (dac_cmd_arg[3]),
    .rsp_valid   (dac_rsp_valid[3]),
    .rsp_data    (dac_rsp_data[3]),
    .sts_busy    (dac_sts_busy[3]),
    .sts_done    (dac_sts_done[3]),
    .sts_error   (dac_sts_error[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  assign scan_out[18:16] = 3'b000;

endmodule
