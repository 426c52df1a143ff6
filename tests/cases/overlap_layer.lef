# Overlap layer that a chip's technology LEF declares to read a rectilinear block's outline
LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

