// ============================================================================
// sampler_reciprocal_table.v   Reciprocal base and slope per mantissa segment
// ============================================================================

module sampler_reciprocal_table (
    input  wire [5:0]  segment,
    output reg  [14:0] base,
    output reg  [8:0]  slope
);

    always @(*) begin
        case (segment)
            6'd0 : {base, slope} = {15'd32767, 9'd504};
            6'd1 : {base, slope} = {15'd32263, 9'd489};
            6'd2 : {base, slope} = {15'd31774, 9'd474};
            6'd3 : {base, slope} = {15'd31300, 9'd460};
            6'd4 : {base, slope} = {15'd30840, 9'd447};
            6'd5 : {base, slope} = {15'd30393, 9'd434};
            6'd6 : {base, slope} = {15'd29959, 9'd422};
            6'd7 : {base, slope} = {15'd29537, 9'd410};
            6'd8 : {base, slope} = {15'd29126, 9'd399};
            6'd9 : {base, slope} = {15'd28727, 9'd388};
            6'd10: {base, slope} = {15'd28339, 9'd378};
            6'd11: {base, slope} = {15'd27961, 9'd368};
            6'd12: {base, slope} = {15'd27594, 9'd358};
            6'd13: {base, slope} = {15'd27235, 9'd349};
            6'd14: {base, slope} = {15'd26886, 9'd340};
            6'd15: {base, slope} = {15'd26546, 9'd332};
            6'd16: {base, slope} = {15'd26214, 9'd324};
            6'd17: {base, slope} = {15'd25890, 9'd316};
            6'd18: {base, slope} = {15'd25575, 9'd308};
            6'd19: {base, slope} = {15'd25266, 9'd301};
            6'd20: {base, slope} = {15'd24966, 9'd294};
            6'd21: {base, slope} = {15'd24672, 9'd287};
            6'd22: {base, slope} = {15'd24385, 9'd280};
            6'd23: {base, slope} = {15'd24105, 9'd274};
            6'd24: {base, slope} = {15'd23831, 9'd268};
            6'd25: {base, slope} = {15'd23563, 9'd262};
            6'd26: {base, slope} = {15'd23301, 9'd256};
            6'd27: {base, slope} = {15'd23045, 9'd250};
            6'd28: {base, slope} = {15'd22795, 9'd245};
            6'd29: {base, slope} = {15'd22550, 9'd240};
            6'd30: {base, slope} = {15'd22310, 9'd235};
            6'd31: {base, slope} = {15'd22075, 9'd230};
            6'd32: {base, slope} = {15'd21845, 9'd225};
            6'd33: {base, slope} = {15'd21620, 9'd221};
            6'd34: {base, slope} = {15'd21399, 9'd216};
            6'd35: {base, slope} = {15'd21183, 9'd212};
            6'd36: {base, slope} = {15'd20971, 9'd208};
            6'd37: {base, slope} = {15'd20764, 9'd204};
            6'd38: {base, slope} = {15'd20560, 9'd200};
            6'd39: {base, slope} = {15'd20360, 9'd196};
            6'd40: {base, slope} = {15'd20165, 9'd192};
            6'd41: {base, slope} = {15'd19973, 9'd188};
            6'd42: {base, slope} = {15'd19784, 9'd185};
            6'd43: {base, slope} = {15'd19599, 9'd181};
            6'd44: {base, slope} = {15'd19418, 9'd178};
            6'd45: {base, slope} = {15'd19240, 9'd175};
            6'd46: {base, slope} = {15'd19065, 9'd172};
            6'd47: {base, slope} = {15'd18893, 9'd169};
            6'd48: {base, slope} = {15'd18724, 9'd166};
            6'd49: {base, slope} = {15'd18559, 9'd163};
            6'd50: {base, slope} = {15'd18396, 9'd160};
            6'd51: {base, slope} = {15'd18236, 9'd157};
            6'd52: {base, slope} = {15'd18079, 9'd155};
            6'd53: {base, slope} = {15'd17924, 9'd152};
            6'd54: {base, slope} = {15'd17772, 9'd149};
            6'd55: {base, slope} = {15'd17623, 9'd147};
            6'd56: {base, slope} = {15'd17476, 9'd144};
            6'd57: {base, slope} = {15'd17332, 9'd142};
            6'd58: {base, slope} = {15'd17190, 9'd140};
            6'd59: {base, slope} = {15'd17050, 9'd138};
            6'd60: {base, slope} = {15'd16912, 9'd135};
            6'd61: {base, slope} = {15'd16777, 9'd133};
            6'd62: {base, slope} = {15'd16644, 9'd131};
            6'd63: {base, slope} = {15'd16513, 9'd129};
        endcase
    end

endmodule
