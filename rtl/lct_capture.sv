module lct_capture (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         div2_last,
  input  logic [23:0]  adc_data,
  input  logic         adc_valid,
  input  logic [15:0]  tx_period,
  input  logic         capture_req,
  input  logic [3:0]   capture_block,
  input  logic [2:0]   atten_step,
  input  logic [8:0]   read_enable,
  input  logic [7:0]   read_addr,
  input  logic         diag_req,
  input  logic [3:0]   diag_memory,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   diag_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         adc_capture,
  output logic [2:0]   adc_atten,
  output logic         capture_ack,
  output logic         capture_clip,
  output logic [32:0]  capture_energy,
  output logic [431:0] read_data,
  output logic         diag_ack_capture,
  output logic [47:0]  diag_data_capture
);

  // port flops
  logic [23:0] sample;
  logic        sample_valid;

  always_ff @(posedge core_clk) begin
    sample <= adc_data;
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
      adc_atten <= 3'd0;
    end else begin
      sample_valid <= adc_valid;
      adc_atten <= atten_step;
    end
  end

  // period counter
  logic [15:0] period_count;
  logic        period_end;

  assign period_end = period_count >= tx_period - 16'd1;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      period_count <= 16'd0;
    end else if (period_end) begin
      period_count <= 16'd0;
    end else begin
      period_count <= period_count + 16'd1;
    end
  end

  // block sequence
  logic       armed;
  logic       finishing;
  logic [3:0] block;
  logic [8:0] sample_index;
  logic       idle;
  logic       taken;
  logic       gap;
  logic       last_sample;
  logic       begin_attempt;

  assign idle = !armed && !adc_capture && !finishing && !capture_ack;
  assign taken = adc_capture && sample_valid;
  assign gap = adc_capture && !sample_valid;
  assign last_sample = taken && sample_index == 9'd511;
  assign begin_attempt = capture_req && (armed || gap) && period_end;

  // adc_capture is the capturing state itself, so the port is driven from a flop.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      adc_capture <= 1'b0;
      finishing <= 1'b0;
      capture_ack <= 1'b0;
    end else begin
      armed <= capture_req && (idle || ((armed || gap) && !period_end));
      adc_capture <= begin_attempt || (capture_req && taken && !last_sample);
      finishing <= capture_req && (last_sample || (finishing && div2_last));
      if (!div2_last) begin
        capture_ack <= capture_req && (finishing || capture_ack);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (idle && capture_req) begin
      block <= capture_block;
    end
  end

  logic index_clk;

  lct_clock_gate u_index_gate (
    .clk(core_clk),
    .enable(begin_attempt || taken),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (begin_attempt) begin
      sample_index <= 9'd0;
    end else begin
      sample_index <= sample_index + 9'd1;
    end
  end

  // clip
  logic full_scale;

  assign full_scale = sample[23:12] == 12'h800 || sample[23:12] == 12'h7ff || sample[11:0] == 12'h800 || sample[11:0] == 12'h7ff;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_clip <= 1'b0;
    end else if (begin_attempt) begin
      capture_clip <= 1'b0;
    end else if (taken && full_scale) begin
      capture_clip <= 1'b1;
    end
  end

  // baseline energy
  logic [22:0] square_i;
  logic [22:0] square_q;
  logic        square_valid;

  always_ff @(posedge core_clk) begin
    square_i <= 23'($signed(sample[23:12])) * 23'($signed(sample[23:12]));
    square_q <= 23'($signed(sample[11:0])) * 23'($signed(sample[11:0]));
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= taken && block == 4'd0;
    end
  end

  // The gate also opens during reset, because a simulation from a random start sees the
  // asynchronous reset only on its falling edge and would otherwise leave the sum unset.
  logic energy_clk;

  lct_clock_gate u_energy_gate (
    .clk(core_clk),
    .enable(begin_attempt || square_valid || !rst_core_n),
    .test_enable(scan_en),
    .gated_clk(energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_energy <= 33'd0;
    end else if (begin_attempt) begin
      capture_energy <= 33'd0;
    end else begin
      capture_energy <= capture_energy + 33'(square_i) + 33'(square_q);
    end
  end

  // pair write registers
  logic [4:0]  pair_hit;
  logic [4:0]  pair_write;
  logic [4:0]  pair_select;
  logic [7:0]  pair_addr [5];
  logic [47:0] pair_wdata [5];
  logic [47:0] pair_wmask [5];

  for (genvar p = 0; p < 5; p++) begin : g_pair
    logic        gated_clk;
    logic [7:0]  addr;
    logic        odd;
    logic [23:0] data;

    assign pair_hit[p] = taken && block[3:1] == 3'(p);

    lct_clock_gate u_gate (
      .clk(core_clk),
      .enable(pair_hit[p]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= sample_index[8:1];
      odd <= sample_index[0];
      data <= sample;
    end

    always_ff @(posedge core_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pair_write[p] <= 1'b0;
      end else begin
        pair_write[p] <= pair_hit[p];
      end
    end

    if (p < 4) begin : g_select
      logic select;

      always_ff @(posedge gated_clk) begin
        select <= block[0];
      end

      assign pair_select[p] = select;
    end else begin : g_single
      assign pair_select[p] = 1'b0;
    end

    assign pair_addr[p] = addr;
    assign pair_wdata[p] = {data, data};
    assign pair_wmask[p] = {{24{odd}}, {24{!odd}}};
  end

  // diagnostic read
  logic [1:0] diag_step;
  logic       diag_issue;
  logic       diag_start;

  assign diag_issue = diag_step == 2'd1;
  assign diag_start = diag_step == 2'd0 && diag_req && !diag_ack_capture && diag_memory < 4'd9;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diag_step <= 2'd0;
      diag_ack_capture <= 1'b0;
    end else begin
      if (diag_start || diag_step != 2'd0) begin
        diag_step <= diag_step + 2'd1;
      end
      diag_ack_capture <= diag_req && (diag_step == 2'd3 || diag_ack_capture);
    end
  end

  // macro ports
  logic [8:0]  sram_write;
  logic [8:0]  sram_read;
  logic [8:0]  sram_enable;
  logic [7:0]  sram_addr [9];
  logic [47:0] sram_rdata [9];
  logic [7:0]  shared_addr;

  assign shared_addr = diag_issue ? diag_addr[7:0] : read_addr;

  for (genvar b = 0; b < 9; b++) begin : g_port
    assign sram_write[b] = pair_write[b / 2] && pair_select[b / 2] == 1'(b % 2);
    assign sram_read[b] = read_enable[b] || (diag_issue && diag_memory == 4'(b));
    assign sram_enable[b] = sram_write[b] || sram_read[b];
    assign sram_addr[b] = sram_write[b] ? pair_addr[b / 2] : shared_addr;
    assign read_data[48 * b +: 48] = sram_rdata[b];
  end

  // diagnostic word, taken on the second edge after the read like the pass reads
  logic diag_clk;

  lct_clock_gate u_diag_gate (
    .clk(core_clk),
    .enable(diag_step == 2'd3),
    .test_enable(scan_en),
    .gated_clk(diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    if (diag_memory < 4'd9) begin
      diag_data_capture <= sram_rdata[diag_memory];
    end else begin
      diag_data_capture <= '0;
    end
  end

  // capture macros, facing pairs share a write register set
  lct_sram_256x48 u_block_0 (
    .clk(core_clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .read(sram_read[0]),
    .addr(sram_addr[0]),
    .wdata(pair_wdata[0]),
    .wmask(pair_wmask[0]),
    .rdata(sram_rdata[0])
  );

  lct_sram_256x48 u_block_1 (
    .clk(core_clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .read(sram_read[1]),
    .addr(sram_addr[1]),
    .wdata(pair_wdata[0]),
    .wmask(pair_wmask[0]),
    .rdata(sram_rdata[1])
  );

  lct_sram_256x48 u_block_2 (
    .clk(core_clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .read(sram_read[2]),
    .addr(sram_addr[2]),
    .wdata(pair_wdata[1]),
    .wmask(pair_wmask[1]),
    .rdata(sram_rdata[2])
  );

  lct_sram_256x48 u_block_3 (
    .clk(core_clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .read(sram_read[3]),
    .addr(sram_addr[3]),
    .wdata(pair_wdata[1]),
    .wmask(pair_wmask[1]),
    .rdata(sram_rdata[3])
  );

  lct_sram_256x48 u_block_4 (
    .clk(core_clk),
    .enable(sram_enable[4]),
    .write(sram_write[4]),
    .read(sram_read[4]),
    .addr(sram_addr[4]),
    .wdata(pair_wdata[2]),
    .wmask(pair_wmask[2]),
    .rdata(sram_rdata[4])
  );

  lct_sram_256x48 u_block_5 (
    .clk(core_clk),
    .enable(sram_enable[5]),
    .write(sram_write[5]),
    .read(sram_read[5]),
    .addr(sram_addr[5]),
    .wdata(pair_wdata[2]),
    .wmask(pair_wmask[2]),
    .rdata(sram_rdata[5])
  );

  lct_sram_256x48 u_block_6 (
    .clk(core_clk),
    .enable(sram_enable[6]),
    .write(sram_write[6]),
    .read(sram_read[6]),
    .addr(sram_addr[6]),
    .wdata(pair_wdata[3]),
    .wmask(pair_wmask[3]),
    .rdata(sram_rdata[6])
  );

  lct_sram_256x48 u_block_7 (
    .clk(core_clk),
    .enable(sram_enable[7]),
    .write(sram_write[7]),
    .read(sram_read[7]),
    .addr(sram_addr[7]),
    .wdata(pair_wdata[3]),
    .wmask(pair_wmask[3]),
    .rdata(sram_rdata[7])
  );

  lct_sram_256x48 u_block_8 (
    .clk(core_clk),
    .enable(sram_enable[8]),
    .write(sram_write[8]),
    .read(sram_read[8]),
    .addr(sram_addr[8]),
    .wdata(pair_wdata[4]),
    .wmask(pair_wmask[4]),
    .rdata(sram_rdata[8])
  );

  // checks
  sample_written: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    taken |=> sram_write[block] && sram_addr[block] == $past(sample_index[8:1])
      && pair_wmask[block[3:1]] == ($past(sample_index[0]) ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}})
      && pair_wdata[block[3:1]][23:0] == $past(sample))
    else $error("capture: sample %0d of block %0d not written on the third edge", $past(sample_index), block);

  no_collision: assert property (@(posedge core_clk) disable iff (!rst_core_n) (sram_write & sram_read) == 9'd0)
    else $error("capture: a macro is read and written in one cycle");

  ack_phase: assert property (@(posedge core_clk) disable iff (!rst_core_n) div2_last |=> $stable(capture_ack))
    else $error("capture: capture_ack changed on a divided edge");

  result_held: assert property (@(posedge core_clk) disable iff (!rst_core_n) capture_ack |=> $stable(capture_clip) && $stable(capture_energy))
    else $error("capture: result changed while acknowledged");

  diag_read_held: assert property (@(posedge core_clk) disable iff (!rst_core_n) ($past(diag_issue) || $past(diag_issue, 2)) |-> sram_read == 9'd0)
    else $error("capture: a macro was read again before the diagnostic word was taken");

endmodule
