/* Bad SLVT library for the kit derivation, written by hand: no AOI cell of drive xp33 */
library (slvt_without_aoi) {
  cell (OAI21xp33_ASAP7_75t_SL) {
    area : 0.08748;
    pin (Y) {
      direction : output;
      function : "(!((A1 + A2) * B))";
    }
  }
  cell (AOI21xp5_ASAP7_75t_SL) {
    area : 0.08748;
    pin (Y) {
      direction : output;
      function : "(!((A1 * A2) + B))";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.2916;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
}
