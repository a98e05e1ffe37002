// Register map

package mmc_regs_pkg;

    // Addresses
    localparam logic [6:0] ADDRESS_ID                   = 7'h00;
    localparam logic [6:0] ADDRESS_STATUS               = 7'h01;
    localparam logic [6:0] ADDRESS_SYNC                 = 7'h02;
    localparam logic [6:0] ADDRESS_BANK_REQUEST         = 7'h03;
    localparam logic [6:0] ADDRESS_COEF_ADDRESS         = 7'h04;
    localparam logic [6:0] ADDRESS_COEF_DATA_LOW        = 7'h05;
    localparam logic [6:0] ADDRESS_COEF_DATA_MID        = 7'h06;
    localparam logic [6:0] ADDRESS_COEF_DATA_HIGH       = 7'h07;
    localparam logic [6:0] ADDRESS_CONVERTER            = 7'h08;
    localparam logic [6:0] ADDRESS_RESET                = 7'h09;
    localparam logic [6:0] ADDRESS_TRAIN                = 7'h0a;
    localparam logic [6:0] ADDRESS_SEQUENCE             = 7'h10;
    localparam logic [6:0] ADDRESS_SEQUENCE_STATE       = 7'h11;
    localparam logic [6:0] ADDRESS_CAL_PASSES           = 7'h12;
    localparam logic [6:0] ADDRESS_CAL_BLOCKS           = 7'h13;
    localparam logic [6:0] ADDRESS_CAL_SETUP            = 7'h14;
    localparam logic [6:0] ADDRESS_CAL_STATUS           = 7'h15;
    localparam logic [6:0] ADDRESS_CAL_CLIPPED          = 7'h16;
    localparam logic [6:0] ADDRESS_THETA0_GAIN          = 7'h18;
    localparam logic [6:0] ADDRESS_THETA0_SKEW          = 7'h19;
    localparam logic [6:0] ADDRESS_THETA0_BANDWIDTH     = 7'h1a;
    localparam logic [6:0] ADDRESS_THETA1_GAIN          = 7'h1c;
    localparam logic [6:0] ADDRESS_THETA1_SKEW          = 7'h1d;
    localparam logic [6:0] ADDRESS_THETA1_BANDWIDTH     = 7'h1e;
    localparam logic [6:0] ADDRESS_ADC_SPI              = 7'h20;
    localparam logic [6:0] ADDRESS_ADC_SPI_STATUS       = 7'h21;
    localparam logic [6:0] ADDRESS_ADC_PATTERN          = 7'h22;
    localparam logic [6:0] ADDRESS_SNAPSHOT_TRIGGER     = 7'h28;
    localparam logic [6:0] ADDRESS_SNAPSHOT_STATUS      = 7'h29;
    localparam logic [6:0] ADDRESS_SNAPSHOT_ADDRESS     = 7'h2a;
    localparam logic [6:0] ADDRESS_SNAPSHOT_DATA        = 7'h2b;
    localparam logic [6:0] ADDRESS_FLASH_FIRST          = 7'h30;
    localparam logic [6:0] ADDRESS_FLASH_LAST           = 7'h34;
    localparam logic [6:0] ADDRESS_LINK_TRAINING        = 7'h38;
    localparam logic [6:0] ADDRESS_CAPTURE_REFERENCE    = 7'h40;
    localparam logic [6:0] ADDRESS_CAPTURE_PHASE        = 7'h41;
    localparam logic [6:0] ADDRESS_LANE_DELAY0_LOW      = 7'h42;
    localparam logic [6:0] ADDRESS_LANE_DELAY0_HIGH     = 7'h43;
    localparam logic [6:0] ADDRESS_LANE_DELAY1_LOW      = 7'h44;
    localparam logic [6:0] ADDRESS_LANE_DELAY1_HIGH     = 7'h45;
    localparam logic [6:0] ADDRESS_LANE_SLIP0           = 7'h46;
    localparam logic [6:0] ADDRESS_LANE_SLIP1           = 7'h47;
    localparam logic [6:0] ADDRESS_LANE_EDGE            = 7'h48;
    localparam logic [6:0] ADDRESS_TRACK_BLOCKS         = 7'h50;
    localparam logic [6:0] ADDRESS_TRACK_SETUP          = 7'h51;
    localparam logic [6:0] ADDRESS_TRACK_STATUS         = 7'h52;
    localparam logic [6:0] ADDRESS_TRACK_UPDATES        = 7'h53;
    localparam logic [6:0] ADDRESS_TRACK_SKIPPED        = 7'h54;
    localparam logic [6:0] ADDRESS_TRACK_LIMIT          = 7'h55;
    localparam logic [6:0] ADDRESS_TRACK_PAIRS          = 7'h56;
    localparam logic [6:0] ADDRESS_REFERENCE0_GAIN      = 7'h58;
    localparam logic [6:0] ADDRESS_REFERENCE0_SKEW      = 7'h59;
    localparam logic [6:0] ADDRESS_REFERENCE0_BANDWIDTH = 7'h5a;
    localparam logic [6:0] ADDRESS_REFERENCE1_GAIN      = 7'h5c;
    localparam logic [6:0] ADDRESS_REFERENCE1_SKEW      = 7'h5d;
    localparam logic [6:0] ADDRESS_REFERENCE1_BANDWIDTH = 7'h5e;

    // Flash port registers, offsets from ADDRESS_FLASH_FIRST
    localparam logic [2:0] FLASH_ADDRESS      = 3'd0;
    localparam logic [2:0] FLASH_BUFFER_INDEX = 3'd1;
    localparam logic [2:0] FLASH_BUFFER_DATA  = 3'd2;
    localparam logic [2:0] FLASH_COMMAND      = 3'd3;
    localparam logic [2:0] FLASH_STATUS       = 3'd4;

    localparam logic [31:0] IDENTITY = 32'h4d4d_4303;

    // STATUS bits
    localparam int STATUS_LEFT_LOCK      = 0;
    localparam int STATUS_RIGHT_LOCK     = 1;
    localparam int STATUS_CONTROL_LOCK   = 2;
    localparam int STATUS_PHASE_FAULT    = 3;
    localparam int STATUS_CLOCKS_READY   = 4;
    localparam int STATUS_RUN            = 5;   // 5 chain 0, 6 chain 1
    localparam int STATUS_CLOCK180_LEFT  = 7;
    localparam int STATUS_ACTIVE_BANK    = 8;   // 8 chain 0, 9 chain 1
    localparam int STATUS_BEAT_CHOSEN    = 10;
    localparam int STATUS_REFERENCE_WAIT = 11;
    localparam int STATUS_ALIGNMENT_LOST = 12;  // 12 input 0, 13 input 1
    localparam int STATUS_TRAINED        = 14;  // 14 input 0, 15 input 1
    localparam int STATUS_CHAIN_ORDER    = 16;  // 16 chain 0, 17 chain 1
    localparam int STATUS_LINK_ORDER     = 18;  // 18 link 0, 19 link 1
    localparam int STATUS_WRITE_REFUSED  = 20;
    localparam int STATUS_TRAIN_BUSY     = 21;  // 21 input 0, 22 input 1
    localparam int STATUS_TRAIN_ERROR    = 23;  // 23 input 0, 24 input 1
    localparam int STATUS_PHASE_ERROR    = 25;  // 25 input 0, 26 input 1
    localparam int STATUS_RAMP_OK        = 27;  // 27 to 30, converters 0 to 3
    localparam int STATUS_CLOCK180_RIGHT = 31;
    localparam int STATUS_BITS           = 32;

    // RESET bits
    localparam int RESET_LEFT_PROCESSING  = 0;
    localparam int RESET_RIGHT_PROCESSING = 1;
    localparam int RESET_ACCUMULATOR      = 2;
    localparam int RESET_CONTROL          = 3;
    localparam int RESET_BITS             = 4;

    // TRAIN bits
    localparam int TRAIN_START           = 0;   // 0 input 0, 1 input 1
    localparam int TRAIN_REFERENCE_CLEAR = 4;   // 4 input 0, 5 input 1

    // CONVERTER bits
    localparam int CONVERTER_RESET     = 0;     // 0 to 3
    localparam int CONVERTER_INJECTION = 8;     // 8 input 0, 9 input 1
    localparam int CONVERTER_SHAPE     = 10;    // 10 input 0, 11 input 1

    // SEQUENCE_STATE fields
    localparam int SEQUENCE_STATE_BUSY            = 4;
    localparam int SEQUENCE_STATE_FAILED          = 5;
    localparam int SEQUENCE_STATE_SETUP_REFUSED   = 6;
    localparam int SEQUENCE_STATE_START_TIMEOUT   = 7;
    localparam int SEQUENCE_STATE_REFUSED         = 8;   // 15:8
    localparam int SEQUENCE_STATE_PASSES          = 16;  // 19:16
    localparam int SEQUENCE_STATE_RESTARTED       = 20;

    // Calibration settings after a control reset
    localparam logic [3:0]  CAL_PASSES_RESET = 4'd1;
    localparam logic [26:0] CAL_BLOCKS_RESET = 27'h200_0000;
    localparam logic [3:0]  CAL_SHIFT_RESET  = 4'd5;
    localparam logic [15:0] CAL_SETTLE_RESET = 16'd16;

    // Tracking settings after a control reset
    localparam logic [26:0] TRACK_BLOCKS_RESET       = 27'h20_0000;
    localparam logic [3:0]  TRACK_SHIFT_RESET        = 4'd9;
    localparam logic [2:0]  TRACK_UPDATE_SHIFT_RESET = 3'd2;
    localparam logic [14:0] TRACK_WINDOW_RESET       = {5'd13, 5'd12, 5'd13};
    localparam logic [14:0] TRACK_STEP_RESET         = {5'd8, 5'd7, 5'd8};

    // TRACK_SETUP and TRACK_LIMIT fields
    localparam int TRACK_SETUP_SHIFT        = 0;   // 3:0
    localparam int TRACK_SETUP_UPDATE_SHIFT = 4;   // 6:4
    localparam int TRACK_LIMIT_WINDOW       = 0;   // 14:0, gain in 4:0
    localparam int TRACK_LIMIT_STEP         = 16;  // 30:16, gain in 20:16

    // TRACK_STATUS fields, per input at bit 0 and bit 16
    localparam int TRACK_STATUS_STATE        = 0;   // 2:0
    localparam int TRACK_STATUS_ABANDONED    = 3;
    localparam int TRACK_STATUS_CHANGED      = 4;
    localparam int TRACK_STATUS_REJECTED     = 5;
    localparam int TRACK_STATUS_SATURATED    = 6;
    localparam int TRACK_STATUS_FEW          = 7;
    localparam int TRACK_STATUS_HELD         = 8;   // 10:8
    localparam int TRACK_STATUS_CLAMPED      = 11;
    localparam int TRACK_STATUS_AT_WINDOW    = 12;
    localparam int TRACK_STATUS_CORRELATED   = 13;
    localparam int TRACK_STATUS_NO_REFERENCE = 14;

    // CAL_SETUP fields
    localparam int CAL_SETUP_SHIFT       = 0;   // 3:0
    localparam int CAL_SETUP_WINDOW_OFF  = 4;
    localparam int CAL_SETUP_TWO_SPECTRA = 5;
    localparam int CAL_SETUP_SETTLE      = 16;  // 31:16

    // CAL_STATUS fields, per input at bit 0 and bit 16
    localparam int CAL_STATUS_QUALIFIED         = 0;   // 9:0
    localparam int CAL_STATUS_CHANGED           = 10;
    localparam int CAL_STATUS_SATURATED         = 11;
    localparam int CAL_STATUS_TILT_MISSING      = 12;
    localparam int CAL_STATUS_INJECTION_MISSING = 13;

    // ADC_SPI and ADC_SPI_STATUS fields
    localparam int ADC_SPI_CONVERTER = 24;  // 25:24
    localparam int ADC_SPI_OWNED     = 29;
    localparam int ADC_SPI_REFUSED   = 30;
    localparam int ADC_SPI_BUSY      = 31;

    // ADC_PATTERN fields
    localparam int ADC_PATTERN_FLAG    = 0;   // 3:0
    localparam int ADC_PATTERN_UNKNOWN = 4;   // 7:4

    // CAPTURE_PHASE fields, per input at bit 0 and bit 16
    localparam int CAPTURE_PHASE_WORD_CLOCK = 11;

    // SNAPSHOT_STATUS fields
    localparam int SNAPSHOT_RUNNING   = 0;   // 3:0
    localparam int SNAPSHOT_COMPLETE  = 4;   // 7:4
    localparam int SNAPSHOT_REFUSED   = 8;   // 15:8
    localparam int SNAPSHOT_ABANDONED = 16;  // 19:16
    localparam int SNAPSHOT_TRAINED   = 20;  // 23:20

endpackage
