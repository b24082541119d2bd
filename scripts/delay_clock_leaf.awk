# Reads the netlist three times: the nets on flip-flop clock pins, the first clock buffer that drives one of
# them, then a copy in which that buffer drives a chain of hold buffers ahead of its flip-flops.
FNR == 1 {
  pass++
}

pass == 1 {
  if ($0 ~ /^ *[A-Za-z0-9_]+ +[^ ]+ +\(/) {
    cell = $1
  }
  rest = $0
  while (match(rest, /\.CLK\([^)]*\)/)) {
    if (cell ~ /^(SDF|DFF)/) {
      clocked[substr(rest, RSTART + 5, RLENGTH - 6)] = 1
    }
    rest = substr(rest, RSTART + RLENGTH)
  }
  next
}

pass == 2 {
  if (target == "" && $2 ~ /^clkbuf_leaf_/ && (("clknet_" substr($2, 8)) in clocked)) {
    target = "clknet_" substr($2, 8)
    buffer = $2
  }
  next
}

$0 ~ "^ *wire " target ";" {
  print
  for (step = 0; step < stages; step++) {
    printf "  wire %s_delayed%d;\n", target, step
  }
  next
}

$2 == buffer {
  inside = 1
}

inside && index($0, ".Y(" target ")") {
  sub("\\.Y\\(" target "\\)", ".Y(" target "_delayed0)")
}

{
  print
}

inside && /\);/ {
  inside = 0
  for (step = 0; step < stages; step++) {
    output = step == stages - 1 ? target : target "_delayed" (step + 1)
    printf "  HB1xp67_ASAP7_75t_L clock_fault_%d (.A(%s_delayed%d),\n    .Y(%s));\n", step, target, step, output
  }
  printf "delayed %s after %s by %d hold buffers\n", target, buffer, stages > "/dev/stderr"
}
