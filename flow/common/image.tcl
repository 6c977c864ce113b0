# Layout picture of a stage
read_db $::env(INPUT)
save_image -resolution 0.05 $::env(OUTPUT)
