/^ROW [^ ]* asap7sc7p5t [0-9]* 190620 /d
