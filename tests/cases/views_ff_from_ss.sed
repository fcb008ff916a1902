# a fast model that carries the slow corner's delays: the SS timing model under the FF library's name, as a
# session with both corners loaded writes it. The views check must fail corner_order on it.
s/^library (zinnia_vrf_ss)/library (zinnia_vrf_ff)/
