# Scan link looped back
# expect: follows the initial state or an undriven net

# Feed the first scan flop's own QN back to its SI, so that it toggles from its initial state
0,/\.SI(/{
  /\.QN(/h
  /\.SI(/{
    G
    s/\.SI([^)]*)\(.*\)\n.*\.QN(\([^)]*\)).*/.SI(\2)\1/
  }
}
