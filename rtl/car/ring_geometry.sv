// Ideal ring geometry per modulation code, inner ring first
module ring_geometry (
  input  logic [2:0]  modulation,
  input  logic [2:0]  ring,
  output logic [3:0]  nrings,
  output logic [8:0]  points,
  output logic [7:0]  base,
  output logic [15:0] ideal_pow,
  output logic [15:0] ideal_radius,
  output logic [15:0] ideal_phase,
  output logic [15:0] recip,
  output logic [15:0] cma_pow
);

  // Ring count and constant-modulus power
  always_comb begin
    case (modulation)
      3'd0: begin
        nrings = 4'd1;
        cma_pow = 16'd1024;
      end
      3'd1: begin
        nrings = 4'd1;
        cma_pow = 16'd1024;
      end
      3'd2: begin
        nrings = 4'd2;
        cma_pow = 16'd989;
      end
      3'd3: begin
        nrings = 4'd3;
        cma_pow = 16'd888;
      end
      3'd4: begin
        nrings = 4'd4;
        cma_pow = 16'd742;
      end
      3'd5: begin
        nrings = 4'd6;
        cma_pow = 16'd836;
      end
      3'd6: begin
        nrings = 4'd8;
        cma_pow = 16'd682;
      end
      3'd7: begin
        nrings = 4'd1;
        cma_pow = 16'd1024;
      end
    endcase
  end

  // Per-ring constants, zero beyond the last ring
  always_comb begin
    points = 9'd0;
    base = 8'd0;
    ideal_pow = 16'd0;
    ideal_radius = 16'd0;
    ideal_phase = 16'd0;
    recip = 16'd0;
    case ({modulation, ring})
      {3'd0, 3'd0}: begin
        points = 9'd4;
        base = 8'd0;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd8192;
        recip = 16'd16384;
      end
      {3'd1, 3'd0}: begin
        points = 9'd8;
        base = 8'd0;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd0;
        recip = 16'd8192;
      end
      {3'd2, 3'd0}: begin
        points = 9'd4;
        base = 8'd0;
        ideal_pow = 16'd126;
        ideal_radius = 16'd719;
        ideal_phase = 16'd8192;
        recip = 16'd16384;
      end
      {3'd2, 3'd1}: begin
        points = 9'd12;
        base = 8'd4;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd2731;
        recip = 16'd5461;
      end
      {3'd3, 3'd0}: begin
        points = 9'd4;
        base = 8'd0;
        ideal_pow = 16'd37;
        ideal_radius = 16'd389;
        ideal_phase = 16'd8192;
        recip = 16'd16384;
      end
      {3'd3, 3'd1}: begin
        points = 9'd12;
        base = 8'd4;
        ideal_pow = 16'd297;
        ideal_radius = 16'd1104;
        ideal_phase = 16'd2731;
        recip = 16'd5461;
      end
      {3'd3, 3'd2}: begin
        points = 9'd16;
        base = 8'd16;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd0;
        recip = 16'd4096;
      end
      {3'd4, 3'd0}: begin
        points = 9'd16;
        base = 8'd0;
        ideal_pow = 16'd164;
        ideal_radius = 16'd819;
        ideal_phase = 16'd0;
        recip = 16'd4096;
      end
      {3'd4, 3'd1}: begin
        points = 9'd16;
        base = 8'd16;
        ideal_pow = 16'd369;
        ideal_radius = 16'd1229;
        ideal_phase = 16'd2048;
        recip = 16'd4096;
      end
      {3'd4, 3'd2}: begin
        points = 9'd16;
        base = 8'd32;
        ideal_pow = 16'd655;
        ideal_radius = 16'd1638;
        ideal_phase = 16'd0;
        recip = 16'd4096;
      end
      {3'd4, 3'd3}: begin
        points = 9'd16;
        base = 8'd48;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd2048;
        recip = 16'd4096;
      end
      {3'd5, 3'd0}: begin
        points = 9'd16;
        base = 8'd0;
        ideal_pow = 16'd84;
        ideal_radius = 16'd585;
        ideal_phase = 16'd0;
        recip = 16'd4096;
      end
      {3'd5, 3'd1}: begin
        points = 9'd16;
        base = 8'd16;
        ideal_pow = 16'd188;
        ideal_radius = 16'd878;
        ideal_phase = 16'd2048;
        recip = 16'd4096;
      end
      {3'd5, 3'd2}: begin
        points = 9'd16;
        base = 8'd32;
        ideal_pow = 16'd334;
        ideal_radius = 16'd1170;
        ideal_phase = 16'd0;
        recip = 16'd4096;
      end
      {3'd5, 3'd3}: begin
        points = 9'd16;
        base = 8'd48;
        ideal_pow = 16'd522;
        ideal_radius = 16'd1463;
        ideal_phase = 16'd2048;
        recip = 16'd4096;
      end
      {3'd5, 3'd4}: begin
        points = 9'd16;
        base = 8'd64;
        ideal_pow = 16'd752;
        ideal_radius = 16'd1755;
        ideal_phase = 16'd0;
        recip = 16'd4096;
      end
      {3'd5, 3'd5}: begin
        points = 9'd48;
        base = 8'd80;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd683;
        recip = 16'd1365;
      end
      {3'd6, 3'd0}: begin
        points = 9'd32;
        base = 8'd0;
        ideal_pow = 16'd51;
        ideal_radius = 16'd455;
        ideal_phase = 16'd0;
        recip = 16'd2048;
      end
      {3'd6, 3'd1}: begin
        points = 9'd32;
        base = 8'd32;
        ideal_pow = 16'd114;
        ideal_radius = 16'd683;
        ideal_phase = 16'd1024;
        recip = 16'd2048;
      end
      {3'd6, 3'd2}: begin
        points = 9'd32;
        base = 8'd64;
        ideal_pow = 16'd202;
        ideal_radius = 16'd910;
        ideal_phase = 16'd0;
        recip = 16'd2048;
      end
      {3'd6, 3'd3}: begin
        points = 9'd32;
        base = 8'd96;
        ideal_pow = 16'd316;
        ideal_radius = 16'd1138;
        ideal_phase = 16'd1024;
        recip = 16'd2048;
      end
      {3'd6, 3'd4}: begin
        points = 9'd32;
        base = 8'd128;
        ideal_pow = 16'd455;
        ideal_radius = 16'd1365;
        ideal_phase = 16'd0;
        recip = 16'd2048;
      end
      {3'd6, 3'd5}: begin
        points = 9'd32;
        base = 8'd160;
        ideal_pow = 16'd619;
        ideal_radius = 16'd1593;
        ideal_phase = 16'd1024;
        recip = 16'd2048;
      end
      {3'd6, 3'd6}: begin
        points = 9'd32;
        base = 8'd192;
        ideal_pow = 16'd809;
        ideal_radius = 16'd1820;
        ideal_phase = 16'd0;
        recip = 16'd2048;
      end
      {3'd6, 3'd7}: begin
        points = 9'd32;
        base = 8'd224;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd1024;
        recip = 16'd2048;
      end
      {3'd7, 3'd0}: begin
        points = 9'd4;
        base = 8'd0;
        ideal_pow = 16'd1024;
        ideal_radius = 16'd2048;
        ideal_phase = 16'd8192;
        recip = 16'd16384;
      end
      default: ;
    endcase
  end

endmodule
