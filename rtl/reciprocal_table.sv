// Seed and slope of the reciprocal interpolation, indexed by the top mantissa bits.
module reciprocal_table (
  input  logic [4:0]  index,
  output logic [15:0] seed,
  output logic [10:0] slope
);

  logic [26:0] entry;

  always_comb begin
    case (index)
      5'd0:     entry = {16'd65535, 11'd1986};
      5'd1:     entry = {16'd63550, 11'd1869};
      5'd2:     entry = {16'd61681, 11'd1762};
      5'd3:     entry = {16'd59919, 11'd1664};
      5'd4:     entry = {16'd58254, 11'd1574};
      5'd5:     entry = {16'd56680, 11'd1492};
      5'd6:     entry = {16'd55188, 11'd1415};
      5'd7:     entry = {16'd53773, 11'd1344};
      5'd8:     entry = {16'd52429, 11'd1279};
      5'd9:     entry = {16'd51150, 11'd1218};
      5'd10:    entry = {16'd49932, 11'd1161};
      5'd11:    entry = {16'd48771, 11'd1108};
      5'd12:    entry = {16'd47663, 11'd1059};
      5'd13:    entry = {16'd46603, 11'd1013};
      5'd14:    entry = {16'd45590, 11'd970};
      5'd15:    entry = {16'd44620, 11'd930};
      5'd16:    entry = {16'd43691, 11'd892};
      5'd17:    entry = {16'd42799, 11'd856};
      5'd18:    entry = {16'd41943, 11'd822};
      5'd19:    entry = {16'd41121, 11'd791};
      5'd20:    entry = {16'd40330, 11'd761};
      5'd21:    entry = {16'd39569, 11'd733};
      5'd22:    entry = {16'd38836, 11'd706};
      5'd23:    entry = {16'd38130, 11'd681};
      5'd24:    entry = {16'd37449, 11'd657};
      5'd25:    entry = {16'd36792, 11'd634};
      5'd26:    entry = {16'd36158, 11'd613};
      5'd27:    entry = {16'd35545, 11'd592};
      5'd28:    entry = {16'd34953, 11'd573};
      5'd29:    entry = {16'd34380, 11'd555};
      5'd30:    entry = {16'd33825, 11'd537};
      default:  entry = {16'd33288, 11'd520};
    endcase
  end

  assign seed = entry[26:11];
  assign slope = entry[10:0];

endmodule
