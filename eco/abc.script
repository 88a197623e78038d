&get -n
&st
&dch
&nf -R 1000
&put
