library (buffer_cases) {
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0875;
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.0437;
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.2916;
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    area : 0.0437;
    pin (L) { direction : output; }
  }
}
