set core_width 127.278
set core_height 193.05
