localparam CCLM_LANES = 8;
