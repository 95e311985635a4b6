set transport_chains {
  {1 u_a.flag u_b.stage[0] u_b.stage[1] u_b.sink[0]}
  {2 u_b.word[%b] u_a.word_stage[%b] u_a.word_sink[%b]}
}
