// Twiddle word generator

module twiddle_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  bin,
  output logic        twd_wr,
  output logic [7:0]  twd_addr,
  output logic [63:0] twd_data,
  output logic        done
);

  // Table of round(32767 cos(2 pi i / 512)) for i from 0 to 128, rounded half
  // away from zero.
  function automatic logic [14:0] quarter_cosine(input logic [7:0] index);
    case (index)
      8'd0  : quarter_cosine = 15'd32767;
      8'd1  : quarter_cosine = 15'd32765;
      8'd2  : quarter_cosine = 15'd32757;
      8'd3  : quarter_cosine = 15'd32745;
      8'd4  : quarter_cosine = 15'd32728;
      8'd5  : quarter_cosine = 15'd32705;
      8'd6  : quarter_cosine = 15'd32678;
      8'd7  : quarter_cosine = 15'd32646;
      8'd8  : quarter_cosine = 15'd32609;
      8'd9  : quarter_cosine = 15'd32567;
      8'd10 : quarter_cosine = 15'd32521;
      8'd11 : quarter_cosine = 15'd32469;
      8'd12 : quarter_cosine = 15'd32412;
      8'd13 : quarter_cosine = 15'd32351;
      8'd14 : quarter_cosine = 15'd32285;
      8'd15 : quarter_cosine = 15'd32213;
      8'd16 : quarter_cosine = 15'd32137;
      8'd17 : quarter_cosine = 15'd32057;
      8'd18 : quarter_cosine = 15'd31971;
      8'd19 : quarter_cosine = 15'd31880;
      8'd20 : quarter_cosine = 15'd31785;
      8'd21 : quarter_cosine = 15'd31685;
      8'd22 : quarter_cosine = 15'd31580;
      8'd23 : quarter_cosine = 15'd31470;
      8'd24 : quarter_cosine = 15'd31356;
      8'd25 : quarter_cosine = 15'd31237;
      8'd26 : quarter_cosine = 15'd31113;
      8'd27 : quarter_cosine = 15'd30985;
      8'd28 : quarter_cosine = 15'd30852;
      8'd29 : quarter_cosine = 15'd30714;
      8'd30 : quarter_cosine = 15'd30571;
      8'd31 : quarter_cosine = 15'd30424;
      8'd32 : quarter_cosine = 15'd30273;
      8'd33 : quarter_cosine = 15'd30117;
      8'd34 : quarter_cosine = 15'd29956;
      8'd35 : quarter_cosine = 15'd29791;
      8'd36 : quarter_cosine = 15'd29621;
      8'd37 : quarter_cosine = 15'd29447;
      8'd38 : quarter_cosine = 15'd29268;
      8'd39 : quarter_cosine = 15'd29085;
      8'd40 : quarter_cosine = 15'd28898;
      8'd41 : quarter_cosine = 15'd28706;
      8'd42 : quarter_cosine = 15'd28510;
      8'd43 : quarter_cosine = 15'd28310;
      8'd44 : quarter_cosine = 15'd28105;
      8'd45 : quarter_cosine = 15'd27896;
      8'd46 : quarter_cosine = 15'd27683;
      8'd47 : quarter_cosine = 15'd27466;
      8'd48 : quarter_cosine = 15'd27245;
      8'd49 : quarter_cosine = 15'd27019;
      8'd50 : quarter_cosine = 15'd26790;
      8'd51 : quarter_cosine = 15'd26556;
      8'd52 : quarter_cosine = 15'd26319;
      8'd53 : quarter_cosine = 15'd26077;
      8'd54 : quarter_cosine = 15'd25832;
      8'd55 : quarter_cosine = 15'd25582;
      8'd56 : quarter_cosine = 15'd25329;
      8'd57 : quarter_cosine = 15'd25072;
      8'd58 : quarter_cosine = 15'd24811;
      8'd59 : quarter_cosine = 15'd24547;
      8'd60 : quarter_cosine = 15'd24279;
      8'd61 : quarter_cosine = 15'd24007;
      8'd62 : quarter_cosine = 15'd23731;
      8'd63 : quarter_cosine = 15'd23452;
      8'd64 : quarter_cosine = 15'd23170;
      8'd65 : quarter_cosine = 15'd22884;
      8'd66 : quarter_cosine = 15'd22594;
      8'd67 : quarter_cosine = 15'd22301;
      8'd68 : quarter_cosine = 15'd22005;
      8'd69 : quarter_cosine = 15'd21705;
      8'd70 : quarter_cosine = 15'd21403;
      8'd71 : quarter_cosine = 15'd21096;
      8'd72 : quarter_cosine = 15'd20787;
      8'd73 : quarter_cosine = 15'd20475;
      8'd74 : quarter_cosine = 15'd20159;
      8'd75 : quarter_cosine = 15'd19841;
      8'd76 : quarter_cosine = 15'd19519;
      8'd77 : quarter_cosine = 15'd19195;
      8'd78 : quarter_cosine = 15'd18868;
      8'd79 : quarter_cosine = 15'd18537;
      8'd80 : quarter_cosine = 15'd18204;
      8'd81 : quarter_cosine = 15'd17869;
      8'd82 : quarter_cosine = 15'd17530;
      8'd83 : quarter_cosine = 15'd17189;
      8'd84 : quarter_cosine = 15'd16846;
      8'd85 : quarter_cosine = 15'd16499;
      8'd86 : quarter_cosine = 15'd16151;
      8'd87 : quarter_cosine = 15'd15800;
      8'd88 : quarter_cosine = 15'd15446;
      8'd89 : quarter_cosine = 15'd15090;
      8'd90 : quarter_cosine = 15'd14732;
      8'd91 : quarter_cosine = 15'd14372;
      8'd92 : quarter_cosine = 15'd14010;
      8'd93 : quarter_cosine = 15'd13645;
      8'd94 : quarter_cosine = 15'd13279;
      8'd95 : quarter_cosine = 15'd12910;
      8'd96 : quarter_cosine = 15'd12539;
      8'd97 : quarter_cosine = 15'd12167;
      8'd98 : quarter_cosine = 15'd11793;
      8'd99 : quarter_cosine = 15'd11417;
      8'd100: quarter_cosine = 15'd11039;
      8'd101: quarter_cosine = 15'd10659;
      8'd102: quarter_cosine = 15'd10278;
      8'd103: quarter_cosine = 15'd9896;
      8'd104: quarter_cosine = 15'd9512;
      8'd105: quarter_cosine = 15'd9126;
      8'd106: quarter_cosine = 15'd8739;
      8'd107: quarter_cosine = 15'd8351;
      8'd108: quarter_cosine = 15'd7962;
      8'd109: quarter_cosine = 15'd7571;
      8'd110: quarter_cosine = 15'd7179;
      8'd111: quarter_cosine = 15'd6786;
      8'd112: quarter_cosine = 15'd6393;
      8'd113: quarter_cosine = 15'd5998;
      8'd114: quarter_cosine = 15'd5602;
      8'd115: quarter_cosine = 15'd5205;
      8'd116: quarter_cosine = 15'd4808;
      8'd117: quarter_cosine = 15'd4410;
      8'd118: quarter_cosine = 15'd4011;
      8'd119: quarter_cosine = 15'd3612;
      8'd120: quarter_cosine = 15'd3212;
      8'd121: quarter_cosine = 15'd2811;
      8'd122: quarter_cosine = 15'd2410;
      8'd123: quarter_cosine = 15'd2009;
      8'd124: quarter_cosine = 15'd1608;
      8'd125: quarter_cosine = 15'd1206;
      8'd126: quarter_cosine = 15'd804;
      8'd127: quarter_cosine = 15'd402;
      8'd128: quarter_cosine = 15'd0;
      default: quarter_cosine = 15'd0;
    endcase
  endfunction

  logic       active;
  logic [7:0] step_bin;
  logic [7:0] count;
  logic [8:0] phase;

  logic       fold_valid;
  logic [7:0] fold_addr;
  logic [8:0] fold_phase [4];

  logic       table_valid;
  logic [7:0] table_addr;
  logic [7:0] table_index [4];
  logic       table_negate [4];

  logic [15:0] part [4];

  // Step the phase of sample 2a by twice the bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (count == 8'd255) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_bin <= bin;
      count <= '0;
      phase <= '0;
    end else if (active) begin
      count <= count + 8'd1;
      phase <= phase + {step_bin, 1'b0};
    end
  end

  // Form the cosine and sine phases of both samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    fold_addr <= count;
    fold_phase[0] <= phase;
    fold_phase[1] <= phase - 9'd128;
    fold_phase[2] <= phase + {1'b0, step_bin};
    fold_phase[3] <= phase + {1'b0, step_bin} - 9'd128;
  end

  // Fold each phase into the first quadrant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= fold_addr;
    for (int k = 0; k < 4; k++) begin
      if (fold_phase[k][7]) begin
        table_index[k] <= 8'd128 - {1'b0, fold_phase[k][6:0]};
      end else begin
        table_index[k] <= {1'b0, fold_phase[k][6:0]};
      end
      table_negate[k] <= fold_phase[k][8] ^ fold_phase[k][7];
    end
  end

  // Look up the table and apply the sign. The imaginary part is minus the sine.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] magnitude;
      magnitude = {1'b0, quarter_cosine(table_index[k])};
      if (table_negate[k] ^ k[0]) begin
        part[k] = -magnitude;
      end else begin
        part[k] = magnitude;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twd_wr <= 1'b0;
      done <= 1'b0;
    end else begin
      twd_wr <= table_valid;
      done <= table_valid && table_addr == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    twd_addr <= table_addr;
    twd_data <= {part[3], part[2], part[1], part[0]};
  end

endmodule
