source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -]
