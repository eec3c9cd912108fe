
# speed grade of 1.25 GHz
# timing repair may take SLVT cells, which synthesis leaves out, so that only
# the paths that need them get them
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# the specification's power of each macro shape at one access per cycle,
# scaled from 1.0625 to 1.25 GHz
set macro_power_mw {fakeram_256x64 4.7 fakeram7_256x32 2.94}
