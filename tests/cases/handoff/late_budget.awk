# every input budget of written constraints 0.2 ps late, as a wrongly folded arrival would leave it
$1 == "set_input_delay" && $4 == "-max" { $5 = sprintf("%.3f", $5 + 0.2) }
{ print }
