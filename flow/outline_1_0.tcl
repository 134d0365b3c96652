# OUTLINE
# Die 131.598 x 197.370 um, the core with a 2.16 um margin all round
set core_margin 2.16
set core_width 127.278
set core_height 193.05
