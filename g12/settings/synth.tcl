
# speed grade: synthesis maps to RVT and LVT alone, SLVT comes from repair
lappend synth_dont_use *_ASAP7_75t_SL
