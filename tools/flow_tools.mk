# Place and route command

PNR := laypnr -threads 4 -no_splash -exit
