# Bank macro arrangement, as seen in the left column with the spine to the east

set data [macros_of_master fakeram7_64x256]
set tags [macros_of_master fakeram_32x46]
set checks [macros_of_master fakeram7_64x21]
set half [expr {[llength $data] / 2}]

# data SRAMs
# The kit puts every SRAM pin on the macro's west edge in R0. The outer column is
# mirrored (MY) so that its pins face east into the shared channel, and the inner
# column stays R0 so that its pins face west into the same channel.
set outer_east [place_macro_column [lrange $data 0 [expr {$half - 1}]] $core_x0 MY ends]
set inner_x [snap [expr {$outer_east + $data_channel}] 0.054 up]
set inner_east [place_macro_column [lrange $data $half end] $inner_x R0 ends]

# tag and check SRAMs
# Both stand against the inner column, mirrored so that their pins face the logic,
# tags from the north edge and checks from the south, leaving the middle free for
# the nets that cross the inner column.
set small_x [snap $inner_east 0.054 up]
place_macro_column $tags $small_x MY north
place_macro_column $checks $small_x MY south
