/spare_r[0-9]*c[0-9]*_/!{
s/\<meco_net1\>/meco_net_first/g
s/\<meco_net2\>/meco_net1/g
s/\<meco_net_first\>/meco_net2/g
}
