/* Grade case: pins looser than the grade, one pin already tighter */
library (grade_loose_pins) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 320;
  cell (BUFLOOSE) {
    area : 0.1;
    pin (A) {
      direction : input;
      max_transition : 320;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (DFFLOOSE) {
    area : 0.3;
    pin (CLK) {
      direction : input;
      clock : true;
      max_transition : 320;
    }
    pin (D) {
      direction : input;
      max_transition : 50;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (LATCHLOOSE) {
    area : 0.3;
    pin (G) {
      direction : input;
      max_transition : 320;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    latch (IQ,IQN) {
      enable : "G";
      data_in : "D";
    }
  }
}
