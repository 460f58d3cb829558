module bdf_snr_estimator (
  input  logic       clk_dem,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       scan_en,
  input  logic       pilot_valid,
  input  logic [8:0] pilot_i,
  input  logic [8:0] pilot_q,
  input  logic       data_last,
  input  logic       burst_restart,
  input  logic       burst_first,
  input  logic       burst_stored,
  input  logic       burst_buffer,
  output logic       result_valid,
  output logic       result_buffer,
  output logic [7:0] result_code
);

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    SUBTRACT_LOW,
    SUBTRACT_HIGH,
    DIVIDE,
    CODE
  } phase_t;

  logic signed [8:0]  value_i;
  logic signed [8:0]  value_q;
  logic [15:0]        square_i;
  logic [15:0]        square_q;

  logic               term_valid;
  logic               term_last;
  logic               term_restart;
  logic signed [9:0]  term_sum;
  logic [15:0]        term_energy;

  logic [17:0]        total_count;
  logic signed [26:0] total_sum;
  logic [32:0]        total_energy;
  logic               total_clk;

  logic               abort;
  logic               load;
  logic               pending_valid;
  logic               pending_buffer;
  logic [17:0]        pending_count;
  logic signed [26:0] pending_sum;
  logic [32:0]        pending_energy;
  logic               pending_clk;

  phase_t             phase;
  logic [4:0]         step;
  logic               compute_buffer;
  logic               start;
  logic               abort_compute;
  logic               compute_clk;
  logic               operand_clk;
  logic [25:0]        sum_magnitude;
  logic [25:0]        multiplicand_sum;
  logic [32:0]        multiplicand_energy;
  logic [51:0]        product_sum;
  logic [51:0]        product_energy;
  logic [51:0]        remainder;
  logic [27:0]        partial_sum;
  logic [35:0]        partial_energy;
  logic [52:0]        trial_in;
  logic [55:0]        minuend;
  logic [55:0]        subtrahend;
  logic [55:0]        difference;
  logic [4:0]         borrow;
  logic               quotient_bit;
  logic [26:0]        denominator_low;
  logic [25:0]        denominator_high;
  logic               denominator_borrow;
  logic               found;
  logic [4:0]         leading;
  logic [3:0]         fraction;
  logic [2:0]         fraction_bits;
  logic [4:0]         position;
  logic signed [9:0]  code_sum;
  logic [7:0]         code;
  logic [7:0]         next_code;

  // pilot terms
  assign value_i  = pilot_i;
  assign value_q  = pilot_q;
  assign square_i = 16'(value_i) * 16'(value_i);
  assign square_q = 16'(value_q) * 16'(value_q);

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      term_valid   <= 1'b0;
      term_last    <= 1'b0;
      term_restart <= 1'b0;
      term_sum     <= '0;
      term_energy  <= '0;
    end else begin
      term_valid   <= pilot_valid & !clear;
      term_last    <= data_last & !clear;
      term_restart <= burst_restart & !clear;
      term_sum     <= 10'(value_i) + 10'(value_q);
      term_energy  <= square_i + square_q;
    end
  end

  // sums over the body
  bdf_clock_gate u_total_gate (
    .clk       (clk_dem),
    .enable    (clear | term_restart | term_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_count  <= '0;
      total_sum    <= '0;
      total_energy <= '0;
    end else if (clear || term_restart) begin
      total_count  <= '0;
      total_sum    <= '0;
      total_energy <= '0;
    end else begin
      total_count  <= total_count + 18'd1;
      total_sum    <= total_sum + 27'(term_sum);
      total_energy <= total_energy + 33'(term_energy);
    end
  end

  // A restart of a stored burst cancels its waiting or running estimate.
  // burst_stored and burst_buffer come from the writer, which takes each
  // slot one cycle before the sums do, so both refer to the burst of the
  // restart or body end seen here.
  assign abort = burst_restart & !burst_first & burst_stored & !clear;
  assign load  = term_last & !term_restart & burst_stored & !abort & !clear;

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_buffer <= 1'b0;
    end else if (clear) begin
      pending_valid  <= 1'b0;
      pending_buffer <= 1'b0;
    end else if (load) begin
      pending_valid  <= 1'b1;
      pending_buffer <= burst_buffer;
    end else if (start || (abort && pending_buffer == burst_buffer)) begin
      pending_valid  <= 1'b0;
    end
  end

  bdf_clock_gate u_pending_gate (
    .clk       (clk_dem),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count  <= '0;
      pending_sum    <= '0;
      pending_energy <= '0;
    end else begin
      pending_count  <= total_count;
      pending_sum    <= total_sum;
      pending_energy <= total_energy;
    end
  end

  // sequencer: a^2 and n*e two bits a cycle, then 2ne - a^2, then one
  // quotient bit a cycle of a^2 * 256 / (2ne - a^2)
  assign start         = (phase == IDLE) & pending_valid & !(abort & pending_buffer == burst_buffer) & !clear;
  assign abort_compute = abort & (compute_buffer == burst_buffer);

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      step           <= '0;
      compute_buffer <= 1'b0;
    end else if (clear) begin
      phase          <= IDLE;
      step           <= '0;
      compute_buffer <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start && pending_count != '0) begin
            compute_buffer <= pending_buffer;
            phase          <= MULTIPLY;
            step           <= '0;
          end
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd12) begin
            phase <= SUBTRACT_LOW;
          end
        end
        SUBTRACT_LOW: begin
          phase <= SUBTRACT_HIGH;
        end
        SUBTRACT_HIGH: begin
          step  <= '0;
          phase <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd0 && quotient_bit) begin
            phase <= IDLE;
          end else if (step == 5'd24) begin
            phase <= CODE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      if (phase != IDLE && abort_compute) begin
        phase <= IDLE;
      end
    end
  end

  assign sum_magnitude = 26'(pending_sum[26] ? 27'd0 - pending_sum : pending_sum);

  bdf_clock_gate u_operand_gate (
    .clk       (clk_dem),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_sum    <= '0;
      multiplicand_energy <= '0;
    end else begin
      multiplicand_sum    <= sum_magnitude;
      multiplicand_energy <= pending_energy;
    end
  end

  // radix-4 shift-and-add steps
  assign partial_sum    = 28'(product_sum[51:26]) + (product_sum[0] ? 28'(multiplicand_sum) : 28'd0) + (product_sum[1] ? 28'({multiplicand_sum, 1'b0}) : 28'd0);
  assign partial_energy = 36'(product_energy[51:18]) + (product_energy[0] ? 36'(multiplicand_energy) : 36'd0) + (product_energy[1] ? 36'({multiplicand_energy, 1'b0}) : 36'd0);

  // 2ne - a^2 in two cycles, low half first
  assign denominator_low  = {1'b0, product_energy[24:0], 1'b0} - {1'b0, product_sum[25:0]};
  assign denominator_high = product_energy[50:25] - product_sum[51:26] - 26'(denominator_borrow);

  // restoring division of a^2 * 256, one quotient bit a cycle from bit 24;
  // a one in bit 24 means a quotient of 2^24 or more
  assign trial_in = {remainder, product_sum[16]};

  // The trial subtraction is a carry-select in 14-bit chunks, each formed
  // for both borrows and picked by an AND-OR select, so that no carry chain
  // spans the 53 bits. A mux select would let synthesis share the two
  // subtractors of a chunk back into one.
  assign minuend    = 56'(trial_in);
  assign subtrahend = 56'(product_energy);
  assign borrow[0]  = 1'b0;

  for (genvar k = 0; k < 4; k++) begin : g_chunk
    logic [14:0] plain;
    logic [14:0] borrowed;

    assign plain                  = {1'b0, minuend[14*k +: 14]} - {1'b0, subtrahend[14*k +: 14]};
    assign borrowed               = {1'b0, minuend[14*k +: 14]} + ~{1'b0, subtrahend[14*k +: 14]};
    assign difference[14*k +: 14] = ({14{borrow[k]}} & borrowed[13:0]) | ({14{!borrow[k]}} & plain[13:0]);
    assign borrow[k+1]            = (borrow[k] & borrowed[14]) | (!borrow[k] & plain[14]);
  end

  assign quotient_bit = !borrow[4];
  assign position     = 5'd24 - step;

  bdf_clock_gate u_compute_gate (
    .clk       (clk_dem),
    .enable    (start | (phase != IDLE)),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
  );

  always_ff @(posedge compute_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum        <= '0;
      product_energy     <= '0;
      remainder          <= '0;
      denominator_borrow <= 1'b0;
      found              <= 1'b0;
      leading            <= '0;
      fraction           <= '0;
      fraction_bits      <= '0;
    end else begin
      case (phase)
        IDLE: begin
          product_sum    <= 52'(sum_magnitude);
          product_energy <= 52'(pending_count);
          found          <= 1'b0;
          leading        <= '0;
          fraction       <= '0;
          fraction_bits  <= '0;
        end
        MULTIPLY: begin
          product_sum <= {partial_sum, product_sum[25:2]};
          if (step < 5'd9) begin
            product_energy <= {partial_energy, product_energy[17:2]};
          end
        end
        SUBTRACT_LOW: begin
          remainder[25:0]    <= denominator_low[25:0];
          denominator_borrow <= denominator_low[26];
        end
        SUBTRACT_HIGH: begin
          product_energy <= {denominator_high[25:0], remainder[25:0]};
          remainder      <= 52'(product_sum[51:17]);
        end
        DIVIDE: begin
          remainder   <= quotient_bit ? difference[51:0] : trial_in[51:0];
          product_sum <= {product_sum[50:0], 1'b0};
          if (step != 5'd0 && !found && quotient_bit) begin
            found   <= 1'b1;
            leading <= position;
          end else if (found && fraction_bits != 3'd4) begin
            fraction[2'd3 - fraction_bits[1:0]] <= quotient_bit;
            fraction_bits                       <= fraction_bits + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // code = MSB[m] + FRAC[f], limited to 0..255
  function automatic logic signed [9:0] msb_step(input logic [4:0] index);
    case (index)
      5'd0:    return -10'sd16;
      5'd1:    return -10'sd4;
      5'd21:   return 10'sd237;
      5'd22:   return 10'sd249;
      5'd23:   return 10'sd261;
      default: return 10'(12 * int'(index) - 16);
    endcase
  endfunction

  function automatic logic signed [9:0] fraction_step(input logic [3:0] index);
    case (index)
      4'd0:    return 10'sd0;
      4'd1:    return 10'sd1;
      4'd2:    return 10'sd2;
      4'd3:    return 10'sd3;
      4'd4:    return 10'sd4;
      4'd5:    return 10'sd5;
      4'd6:    return 10'sd6;
      4'd7:    return 10'sd6;
      4'd8:    return 10'sd7;
      4'd9:    return 10'sd8;
      4'd10:   return 10'sd8;
      4'd11:   return 10'sd9;
      4'd12:   return 10'sd10;
      4'd13:   return 10'sd10;
      4'd14:   return 10'sd11;
      default: return 10'sd11;
    endcase
  endfunction

  assign code_sum = msb_step(leading) + fraction_step(fraction);

  always_comb begin
    if (!found) begin
      code = 8'd0;
    end else if (code_sum < 10'sd0) begin
      code = 8'd0;
    end else if (code_sum > 10'sd255) begin
      code = 8'd255;
    end else begin
      code = code_sum[7:0];
    end
  end

  // result, never for a burst that restarts in the same cycle; the code is
  // read only with result_valid
  always_comb begin
    if (phase == CODE) begin
      next_code = code;
    end else if (phase == DIVIDE) begin
      next_code = 8'd255;
    end else begin
      next_code = 8'd0;
    end
  end

  always_ff @(posedge clk_dem or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_buffer <= 1'b0;
      result_code   <= '0;
    end else begin
      result_code <= next_code;
      if (clear) begin
        result_valid  <= 1'b0;
        result_buffer <= 1'b0;
      end else if (start && pending_count == '0) begin
        result_valid  <= 1'b1;
        result_buffer <= pending_buffer;
      end else if (phase == DIVIDE && step == 5'd0 && quotient_bit && !abort_compute) begin
        result_valid  <= 1'b1;
        result_buffer <= compute_buffer;
      end else if (phase == CODE && !abort_compute) begin
        result_valid  <= 1'b1;
        result_buffer <= compute_buffer;
      end else begin
        result_valid  <= 1'b0;
      end
    end
  end

endmodule
