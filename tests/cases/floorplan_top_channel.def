VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25056 42048 ) ;
ROW ROW_0 asap7sc7p5t 11448 0 N DO 40 BY 118 STEP 54 270 ;
COMPONENTS 14 ;
    - slice_0 tpe_slice + FIXED ( 0 1080 ) N ;
    - slice_1 tpe_slice + FIXED ( 14688 1080 ) FN ;
    - slice_2 tpe_slice + FIXED ( 0 9072 ) N ;
    - slice_3 tpe_slice + FIXED ( 14688 9072 ) FN ;
    - slice_4 tpe_slice + FIXED ( 0 27144 ) N ;
    - slice_5 tpe_slice + FIXED ( 14688 27144 ) FN ;
    - slice_6 tpe_slice + FIXED ( 0 35136 ) N ;
    - slice_7 tpe_slice + FIXED ( 14688 35136 ) FN ;
    - core_0 SDFHx1_ASAP7_75t_R + PLACED ( 11502 270 ) N ;
    - core_1 SDFHx1_ASAP7_75t_R + PLACED ( 11502 540 ) N ;
    - fabric_0 SDFHx1_ASAP7_75t_R + PLACED ( 11502 31050 ) N ;
    - test_0 SDFHx1_ASAP7_75t_R + PLACED ( 11502 810 ) N ;
    - tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 12960 270 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
END COMPONENTS
PINS 83 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 540 ) N ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 16000 ) N ;
    - host_rsp_valid + NET host_rsp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 16200 ) N ;
    - fill_arvalid + NET fill_arvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12528 42006 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12600 42006 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 200 42 ) N ;
    - tms + NET tms + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 500 42 ) N ;
    - tdi + NET tdi + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 800 42 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1100 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1400 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1700 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2150 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2300 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2450 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2600 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2750 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2900 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3050 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3200 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3350 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3500 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3650 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3800 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3950 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4100 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4250 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4400 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4550 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4700 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4850 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5150 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5300 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5450 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5600 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5750 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5900 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6050 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6200 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6350 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6500 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6650 42 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6800 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6950 42 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7100 42 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7250 42 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7400 42 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7550 42 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7700 42 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7850 42 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8000 42 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8150 42 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8300 42 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8450 42 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8600 42 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8750 42 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8900 42 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9050 42 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9200 42 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9350 42 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9500 42 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9650 42 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9800 42 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9950 42 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10100 42 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10250 42 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10400 42 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10550 42 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10700 42 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10850 42 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11000 42 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11150 42 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11300 42 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11450 42 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11600 42 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11750 42 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11900 42 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12050 42 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12200 42 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12350 42 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12500 42 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12650 42 ) N ;
END PINS
NETS 78 ;
    - clk_core ( PIN clk_core ) ( slice_0 clk_core ) ( slice_1 clk_core ) ( slice_2 clk_core ) ( slice_3 clk_core ) ( slice_4 clk_core ) ( slice_5 clk_core ) ( slice_6 clk_core ) ( slice_7 clk_core ) ( core_0 CLK ) ( core_1 CLK ) + USE SIGNAL ;
    - clk_fabric ( PIN clk_fabric ) ( fabric_0 CLK ) + USE SIGNAL ;
    - tck ( PIN tck ) ( test_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_0 SE ) ( core_1 SE ) ( fabric_0 SE ) ( test_0 SE ) ( slice_0 scan_en ) ( slice_1 scan_en ) ( slice_2 scan_en ) ( slice_3 scan_en ) ( slice_4 scan_en ) ( slice_5 scan_en ) ( slice_6 scan_en ) ( slice_7 scan_en ) + USE SIGNAL ;
    - id_high ( tie_high H ) ( slice_1 slice_id[0] ) ( slice_2 slice_id[1] ) ( slice_3 slice_id[0] ) ( slice_3 slice_id[1] ) ( slice_4 slice_id[2] ) ( slice_5 slice_id[0] ) ( slice_5 slice_id[2] ) ( slice_6 slice_id[1] ) ( slice_6 slice_id[2] ) ( slice_7 slice_id[0] ) ( slice_7 slice_id[1] ) ( slice_7 slice_id[2] ) + USE SIGNAL ;
    - id_low ( tie_low L ) ( slice_0 slice_id[0] ) ( slice_0 slice_id[1] ) ( slice_0 slice_id[2] ) ( slice_1 slice_id[1] ) ( slice_1 slice_id[2] ) ( slice_2 slice_id[0] ) ( slice_2 slice_id[2] ) ( slice_3 slice_id[2] ) ( slice_4 slice_id[0] ) ( slice_4 slice_id[1] ) ( slice_5 slice_id[1] ) ( slice_6 slice_id[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( slice_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( slice_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( slice_0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( slice_0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( slice_0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( slice_0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( slice_0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( slice_0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( slice_1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( slice_1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( slice_1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( slice_1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( slice_1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( slice_1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( slice_1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( slice_1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( slice_2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( slice_2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( slice_2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( slice_2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( slice_2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( slice_2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( slice_2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( slice_2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( slice_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( slice_3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( slice_3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( slice_3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( slice_3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( slice_3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( slice_3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( slice_3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( slice_4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( slice_4 scan_out[0] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( slice_4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( slice_4 scan_out[1] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( slice_4 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( slice_4 scan_out[2] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( slice_4 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( slice_4 scan_out[3] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( slice_5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[20] ( slice_5 scan_out[0] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( slice_5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[21] ( slice_5 scan_out[1] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( slice_5 scan_in[2] ) + USE SIGNAL ;
    - scan_out[22] ( slice_5 scan_out[2] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( slice_5 scan_in[3] ) + USE SIGNAL ;
    - scan_out[23] ( slice_5 scan_out[3] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( slice_6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( slice_6 scan_out[0] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( slice_6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( slice_6 scan_out[1] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( slice_6 scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( slice_6 scan_out[2] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( slice_6 scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( slice_6 scan_out[3] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( slice_7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[28] ( slice_7 scan_out[0] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( slice_7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[29] ( slice_7 scan_out[1] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( slice_7 scan_in[2] ) + USE SIGNAL ;
    - scan_out[30] ( slice_7 scan_out[2] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( slice_7 scan_in[3] ) + USE SIGNAL ;
    - scan_out[31] ( slice_7 scan_out[3] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( core_0 SI ) + USE SIGNAL ;
    - scan_out[32] ( core_0 QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( core_1 SI ) + USE SIGNAL ;
    - scan_out[33] ( core_1 QN ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( fabric_0 SI ) + USE SIGNAL ;
    - scan_out[34] ( fabric_0 QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( test_0 SI ) + USE SIGNAL ;
    - scan_out[35] ( test_0 QN ) ( PIN scan_out[35] ) + USE SIGNAL ;
END NETS
END DESIGN
