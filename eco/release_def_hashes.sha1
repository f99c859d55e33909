714eb58431d784c7f60c3216b23c8e7d10a59e25  build/flow/final.def
4227af241a35a588236c170b606caec91ba76f89  build/eco/final.def
e761bdafa6b45e4c5fba9e018e21856c99fa9f1c  build/eco_1_2/final.def
