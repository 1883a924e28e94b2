# Print the flow's view files for shell scripts

source flow/setup.tcl
puts "tech_lef='$tech_lef'"
puts "cell_lefs='[join $cell_lefs]'"
puts "macro_lefs='[join $macro_lefs]'"
puts "cell_gds='[join $cell_gds]'"
puts "design='$design'"
puts "build_dir='$build_dir'"
