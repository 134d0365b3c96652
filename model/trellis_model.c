#include "trellis_model.h"
#include "cost_table.h"

/* SCAN BANDS */
static const uint8_t BAND[TM_POSITIONS] = {0, 1, 2, 3, 6, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 7};

/* TOKEN TREE PATHS */
struct tree_path {
    uint8_t length;
    uint8_t node[7];
    uint8_t bit[7];
};

static const struct tree_path PATH[TM_TOKENS] = {
    {1, {0}, {0}},
    {2, {0, 1}, {1, 0}},
    {3, {0, 1, 2}, {1, 1, 0}},
    {5, {0, 1, 2, 3, 4}, {1, 1, 1, 0, 0}},
    {6, {0, 1, 2, 3, 4, 5}, {1, 1, 1, 0, 1, 0}},
    {6, {0, 1, 2, 3, 4, 5}, {1, 1, 1, 0, 1, 1}},
    {6, {0, 1, 2, 3, 6, 7}, {1, 1, 1, 1, 0, 0}},
    {6, {0, 1, 2, 3, 6, 7}, {1, 1, 1, 1, 0, 1}},
    {7, {0, 1, 2, 3, 6, 8, 9}, {1, 1, 1, 1, 1, 0, 0}},
    {7, {0, 1, 2, 3, 6, 8, 9}, {1, 1, 1, 1, 1, 0, 1}},
    {7, {0, 1, 2, 3, 6, 8, 10}, {1, 1, 1, 1, 1, 1, 0}},
    {7, {0, 1, 2, 3, 6, 8, 10}, {1, 1, 1, 1, 1, 1, 1}},
};

/* EXTRA BITS */
static const uint16_t CATEGORY_BASE[6] = {5, 7, 11, 19, 35, 67};
static const uint8_t CATEGORY_BITS[6] = {1, 2, 3, 4, 5, 11};
static const uint8_t CATEGORY_PROB[6][11] = {
    {159},
    {165, 145},
    {173, 148, 140},
    {176, 155, 140, 135},
    {180, 157, 141, 134, 130},
    {254, 254, 243, 230, 196, 177, 153, 140, 133, 130, 129},
};

static unsigned branch_cost(unsigned prob, unsigned bit)
{
    if (prob == 0)
        prob = 1;
    return bit ? BRANCH_COST[256 - prob] : BRANCH_COST[prob];
}

static unsigned level_class(unsigned level)
{
    return level < 2 ? level : 2;
}

unsigned tm_band(unsigned position)
{
    return BAND[position & 15];
}

unsigned tm_token(unsigned level)
{
    if (level <= 4)
        return TOKEN_ZERO + level;
    if (level <= 6)
        return TOKEN_CAT1;
    if (level <= 10)
        return TOKEN_CAT2;
    if (level <= 18)
        return TOKEN_CAT3;
    if (level <= 34)
        return TOKEN_CAT4;
    if (level <= 66)
        return TOKEN_CAT5;
    return TOKEN_CAT6;
}

unsigned tm_extra_cost(unsigned level)
{
    unsigned token = tm_token(level);
    unsigned category, value, cost = 0;
    int bit;

    if (token < TOKEN_CAT1)
        return 0;
    category = token - TOKEN_CAT1;
    value = level - CATEGORY_BASE[category];
    for (bit = 0; bit < CATEGORY_BITS[category]; bit++) {
        unsigned shift = CATEGORY_BITS[category] - 1 - bit;
        cost += branch_cost(CATEGORY_PROB[category][bit], (value >> shift) & 1);
    }
    return cost;
}

unsigned tm_rounded_level(uint32_t magnitude, unsigned recip, unsigned round)
{
    uint64_t level = ((uint64_t)(magnitude + round) * recip) >> 16;
    return level > TM_LEVEL_MAX ? TM_LEVEL_MAX : (unsigned)level;
}

uint32_t tm_distortion(uint32_t magnitude, unsigned level, unsigned step, unsigned mult)
{
    int64_t error = (int64_t)magnitude - (int64_t)level * step;
    uint64_t square = (uint64_t)(error * error);
    uint64_t scaled = (square * mult + 0x8000u) >> 16;
    return scaled > TM_COST_MAX ? TM_COST_MAX : (uint32_t)scaled;
}

unsigned tm_token_cost(const uint8_t prob[TM_NODES], unsigned token, int skip_eob)
{
    const struct tree_path *path = &PATH[token];
    unsigned cost = 0;
    int k;

    for (k = skip_eob ? 1 : 0; k < path->length; k++)
        cost += branch_cost(prob[path->node[k]], path->bit[k]);
    return cost > TM_TOKEN_COST_MAX ? TM_TOKEN_COST_MAX : cost;
}

/* RATE TABLE */

void tm_build_rates(tm_probs prob, tm_rates rate)
{
    unsigned plane, band, context, token;

    for (plane = 0; plane < TM_PLANES; plane++) {
        unsigned first_band = plane == 0 ? 1 : 0;
        for (band = 0; band < TM_BANDS; band++) {
            for (context = 0; context < TM_CONTEXTS; context++) {
                /* Context 0 away from the first band only follows a zero token, which VP8 codes without an end-of-block branch */
                int skip_eob = context == 0 && band != first_band;
                for (token = 0; token < TM_TOKENS; token++) {
                    if (skip_eob && token == TOKEN_EOB)
                        rate[plane][band][context][token] = 0;
                    else
                        rate[plane][band][context][token] =
                            (uint16_t)tm_token_cost(prob[plane][band][context], token, skip_eob);
                }
            }
        }
    }
}

void tm_rate_row_hex(tm_rates rate, unsigned plane, unsigned band, char hex[TM_ROW_HEX + 1])
{
    uint8_t bits[TM_ROW_HEX * 4] = {0};
    unsigned context, token, k, digit;

    for (context = 0; context < TM_CONTEXTS; context++)
        for (token = 0; token < TM_TOKENS; token++)
            for (k = 0; k < 13; k++)
                bits[(12 * context + token) * 13 + k] = (rate[plane][band][context][token] >> k) & 1;

    for (digit = 0; digit < TM_ROW_HEX; digit++) {
        unsigned low = (TM_ROW_HEX - 1 - digit) * 4;
        unsigned value = bits[low] | bits[low + 1] << 1 | bits[low + 2] << 2 | bits[low + 3] << 3;
        hex[digit] = "0123456789abcdef"[value];
    }
    hex[TM_ROW_HEX] = 0;
}

/* SURVIVOR RECORDS */

static uint16_t make_record(unsigned rounded, int negative, const unsigned choice[TM_CONTEXTS])
{
    uint16_t record = negative ? 0x4000 : 0;
    unsigned state;

    if (rounded <= 2) {
        for (state = 0; state < TM_CONTEXTS; state++)
            record |= (uint16_t)(choice[state] << (2 * state));
    } else {
        record |= 0x8000 | (uint16_t)(rounded << 3);
        for (state = 0; state < TM_CONTEXTS; state++)
            if (choice[state] == rounded)
                record |= (uint16_t)(1u << state);
    }
    return record;
}

int tm_decode_record(uint16_t record, unsigned state)
{
    unsigned rounded;

    if (!(record & 0x8000))
        return (record >> (2 * state)) & 3;
    rounded = (record >> 3) & 0x7ff;
    return (record >> state) & 1 ? (int)rounded : (int)rounded - 1;
}

/* SEARCH */

void tm_block(tm_rates rate, const struct tm_quant *quant, const int16_t coef[TM_POSITIONS],
              unsigned ctx, struct tm_block_result *result)
{
    unsigned plane = quant->plane & 3;
    unsigned first = plane == 0 ? 1 : 0;
    unsigned start_state = ctx >= 2 ? 2 : ctx;
    uint32_t magnitude[TM_POSITIONS];
    unsigned rounded[TM_POSITIONS];
    uint64_t zero_suffix[TM_POSITIONS + 1];
    int eob_allowed[TM_POSITIONS + 1];
    uint64_t metric[TM_POSITIONS + 1][TM_CONTEXTS];
    unsigned track[TM_POSITIONS + 1][TM_CONTEXTS];
    unsigned position, state;
    int i;

    /* QUANTIZE */
    for (position = 0; position < TM_POSITIONS; position++) {
        unsigned ac = position != 0;
        int32_t x = coef[position];
        magnitude[position] = (uint32_t)(x < 0 ? -x : x);
        rounded[position] = tm_rounded_level(magnitude[position], quant->recip[ac], quant->round[ac]);
        result->level[position] = 0;
        result->record[position] = 0;
    }

    /* ZERO SUFFIX */
    zero_suffix[TM_POSITIONS] = 0;
    eob_allowed[TM_POSITIONS] = 1;
    for (i = TM_POSITIONS - 1; i >= (int)first; i--) {
        unsigned ac = i != 0;
        zero_suffix[i] = zero_suffix[i + 1] + tm_distortion(magnitude[i], 0, quant->step[ac], quant->mult);
        eob_allowed[i] = eob_allowed[i + 1] && rounded[i] <= 2;
    }

    /* REVERSE RECURSION */
    for (state = 0; state < TM_CONTEXTS; state++) {
        metric[TM_POSITIONS][state] = 0;
        track[TM_POSITIONS][state] = TM_POSITIONS;
    }
    for (i = TM_POSITIONS - 1; i >= (int)first; i--) {
        unsigned ac = i != 0;
        unsigned band = tm_band(i);
        unsigned candidate[3], count = 0, k;
        unsigned choice[TM_CONTEXTS];

        if (rounded[i] <= 2) {
            for (k = 0; k <= rounded[i]; k++)
                candidate[count++] = k;
        } else {
            candidate[count++] = rounded[i] - 1;
            candidate[count++] = rounded[i];
        }

        for (state = 0; state < TM_CONTEXTS; state++) {
            const uint16_t *token_cost = rate[plane][band][state];
            uint64_t best = UINT64_MAX, best_candidate = UINT64_MAX;
            unsigned best_track = 0, candidate_track = 0;

            if ((i == (int)first || state != 0) && eob_allowed[i]) {
                best = token_cost[TOKEN_EOB] + zero_suffix[i];
                best_track = i;
            }

            choice[state] = 0;
            for (k = 0; k < count; k++) {
                unsigned level = candidate[k];
                uint64_t rate_bits = token_cost[tm_token(level)] + (level ? 256u : 0u) + tm_extra_cost(level);
                uint64_t step = rate_bits + tm_distortion(magnitude[i], level, quant->step[ac], quant->mult);
                uint64_t total;

                if (step > TM_COST_MAX)
                    step = TM_COST_MAX;
                total = metric[i + 1][level_class(level)] + step;
                if (total < best_candidate) {
                    best_candidate = total;
                    choice[state] = level;
                    candidate_track = track[i + 1][level_class(level)];
                }
            }

            if (best_candidate < best) {
                best = best_candidate;
                best_track = candidate_track;
            }
            metric[i][state] = best;
            track[i][state] = best_track;
        }

        result->record[i] = make_record(rounded[i], coef[i] < 0, choice);
    }

    /* RESULT */
    result->cost = metric[first][start_state] > TM_COST_MAX ? TM_COST_MAX : (uint32_t)metric[first][start_state];
    result->eob = track[first][start_state];

    /* TRACEBACK */
    state = start_state;
    for (position = first; position < result->eob; position++) {
        int level = tm_decode_record(result->record[position], state);
        result->level[position] = coef[position] < 0 ? -level : level;
        state = level_class((unsigned)level);
    }
}

/* GROUP BEATS */

void tm_group(tm_rates rate, const struct tm_group *group, struct tm_group_result *result)
{
    uint64_t header0 = group->beat[0];
    uint64_t header1 = group->beat[1];
    struct tm_quant quant;
    unsigned lane, position;

    quant.step[0] = header0 & 0x7ff;
    quant.recip[0] = (header0 >> 16) & 0xffff;
    quant.round[0] = (header0 >> 32) & 0xffff;
    quant.mult = (header0 >> 48) & 0xffff;
    quant.step[1] = header1 & 0x7ff;
    quant.recip[1] = (header1 >> 16) & 0xffff;
    quant.round[1] = (header1 >> 32) & 0xffff;
    quant.plane = (header1 >> 48) & 3;

    for (position = 0; position < TM_BEATS; position++)
        result->beat[position] = 0;

    for (lane = 0; lane < TM_LANES; lane++) {
        int16_t coef[TM_POSITIONS];
        unsigned ctx = (header1 >> (50 + 2 * lane)) & 3;
        struct tm_block_result *block = &result->block[lane];
        uint64_t field;

        for (position = 0; position < TM_POSITIONS; position++)
            coef[position] = (int16_t)(uint16_t)(group->beat[2 + position] >> (16 * lane));
        tm_block(rate, &quant, coef, ctx, block);

        field = (uint64_t)block->eob | (uint64_t)block->cost << 5;
        result->beat[lane / 2] |= field << (32 * (lane % 2));
        for (position = 0; position < TM_POSITIONS; position++)
            result->beat[2 + position] |= (uint64_t)(block->level[position] & 0xfff) << (12 * lane);
    }
}
