/* Hand-written test input of the power breakdown script: pin directions of the cells it meets */
library (power_breakdown_cells) {
  cell (BUFx12_ASAP7_75t_L) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
    }
  }
  cell (NAND2x1_ASAP7_75t_L) {
    pin (A) {
      direction : input ;
    }
    pin (B) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
    }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    pin (CLK) {
      direction : input ;
    }
    pin (D) {
      direction : input ;
    }
    pin (SE) {
      direction : input ;
    }
    pin (SI) {
      direction : input ;
    }
    pin (QN) {
      direction : output ;
    }
  }
  cell (ICGx1_ASAP7_75t_L) {
    pin (CLK) {
      direction : input ;
    }
    pin (ENA) {
      direction : input ;
    }
    pin (SE) {
      direction : input ;
    }
    pin (GCLK) {
      direction : output ;
    }
  }
  cell (HB1xp67_ASAP7_75t_L) {
    pin (A) {
      direction : input ;
    }
    pin (Y) {
      direction : output ;
    }
  }
}
