localparam CCLM_LANES = 6;
