#!/bin/sh
# Cells, flops, clock gates and macros of a synthesis cell report (count, area, cell a line)
awk '
  $3 ~ /_ASAP7_75t_/ { cells += $1; area += $2 }
  $3 ~ /^(DFF|SDF)/ { flops += $1 }
  $3 ~ /^(DHL|DLL)/ { latches += $1 }
  $3 ~ /^ICG/ { gates += $1 }
  $3 ~ /^(fakeregfile|fakeram|fec_port)/ { macros += $1; macro_area += $2 }
  END {
    printf "cells %d\nflops %d\nlatches %d\nclock_gates %d\ncell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\n", cells, flops, latches, gates, area, macros, macro_area
  }' "$1"
