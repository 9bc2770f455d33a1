library (eco_fault) {
  cell (NAND2x1_ECO) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A) # (!B)";
    }
  }
}
